#!/usr/bin/env python3
"""Writes the pin order of a placed or routed DEF as CSV and as a reStructuredText table."""

import argparse
import csv
import re
import sys

EDGE_TOLERANCE_UM = 1.0                 # pins stand 0.3 um inside the outline, 0.288 um deep
SIDE_ORDER = ["west", "south", "east", "north", "notch west", "notch south", "notch east", "notch north", "area"]
GROUPS = [
    ("clk_", "clock"),
    ("test_clk", "clock"),
    ("rst_", "reset"),
    ("cam_", "camera"),
    ("pose_", "pose"),
    ("disp_", "display"),
    ("scan_", "test"),
    ("test_", "test"),
]
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


class PinError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not die:
        raise PinError(f"{path}: no DIEAREA")
    if not pins:
        raise PinError(f"{path}: no PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    notches = []
    if blockages:
        for line in blockages.group(1).split(";"):
            if "PLACEMENT" in line and "SOFT" not in line and "PARTIAL" not in line:
                box = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(box) == 2:
                    notches.append(tuple(int(value) / scale for corner in box for value in corner))
    entries = [entry for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(pins.group(1)):
        raise PinError(f"{path}: PINS announces {pins.group(1)} pins and holds {len(entries)}")
    return scale, points, notches, entries


def outline_edges(points, notches):
    """Edges of the outline as (name, x0, y0, x1, y1), with the corner notch cut out of a box."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        corner_notches = [notch for notch in notches
                          if (notch[0] == box[0] or notch[2] == box[2]) and (notch[1] == box[1] or notch[3] == box[3])]
        if len(corner_notches) > 1:
            raise PinError("more than one hard placement blockage on a die corner")
        polygon = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]
        if corner_notches:
            nx0, ny0, nx1, ny1 = corner_notches[0]
            inner_x = nx0 if nx1 == box[2] else nx1
            inner_y = ny0 if ny1 == box[3] else ny1
            corner = (nx1 if nx1 == box[2] else nx0, ny1 if ny1 == box[3] else ny0)
            index = polygon.index(corner)
            before = polygon[index - 1]
            after = polygon[(index + 1) % 4]
            cut = [(corner[0], inner_y) if before[0] == corner[0] else (inner_x, corner[1]),
                   (inner_x, inner_y),
                   (inner_x, corner[1]) if after[1] == corner[1] else (corner[0], inner_y)]
            polygon = polygon[:index] + cut + polygon[index + 1:]
    else:
        polygon = points
        box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # Counter-clockwise polygon, so the outside of each edge lies to its right
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(polygon, polygon[1:] + polygon[:1]))
    if area < 0:
        polygon = polygon[::-1]
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 != x1 and y0 != y1:
            raise PinError(f"outline edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
        if x0 == x1:
            facing = "east" if y1 > y0 else "west"
        else:
            facing = "south" if x1 > x0 else "north"
        on_box = (x0 == x1 and x0 in (box[0], box[2])) or (y0 == y1 and y0 in (box[1], box[3]))
        name = facing if on_box else f"notch {OPPOSITE[facing]}"
        edges.append((name, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def pin_group(name):
    for prefix, group in GROUPS:
        if name.startswith(prefix):
            return group
    return "other"


def place_pins(scale, edges, entries):
    rows = []
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not direction or not layers or not location:
            raise PinError(f"pin {name} has no direction, layer or location")
        if use and use.group(1) in ("POWER", "GROUND"):
            rows.append({"name": name, "direction": direction.group(1).lower(), "side": "area",
                         "layer": "/".join(sorted(set(layers))), "x_um": "", "y_um": "", "offset_um": "",
                         "group": "power", "straps": len(layers)})
            continue
        if len(set(layers)) != 1:
            raise PinError(f"pin {name} has shapes on several layers: {' '.join(sorted(set(layers)))}")
        x = int(location.group(1)) / scale
        y = int(location.group(2)) / scale
        nearest = None
        for side, x0, y0, x1, y1 in edges:
            if x0 == x1 and y0 - EDGE_TOLERANCE_UM <= y <= y1 + EDGE_TOLERANCE_UM:
                distance, offset = abs(x - x0), y - y0
            elif y0 == y1 and x0 - EDGE_TOLERANCE_UM <= x <= x1 + EDGE_TOLERANCE_UM:
                distance, offset = abs(y - y0), x - x0
            else:
                continue
            if nearest is None or distance < nearest[0]:
                nearest = (distance, side, offset)
        if nearest is None or nearest[0] > EDGE_TOLERANCE_UM:
            away = "no edge" if nearest is None else f"{nearest[0]:.3f} um from the {nearest[1]} edge"
            raise PinError(f"pin {name} at ({x:.3f}, {y:.3f}) um lies on no side of the outline ({away})")
        rows.append({"name": name, "direction": direction.group(1).lower(), "side": nearest[1],
                     "layer": layers[0], "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "offset_um": f"{nearest[2]:.3f}",
                     "group": pin_group(name), "straps": 0})
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), float(row["offset_um"] or 0), row["name"]))
    return rows


def write_csv(path, rows):
    columns = ["name", "direction", "side", "layer", "x_um", "y_um", "offset_um", "group"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


def write_rst(path, rows, source, command):
    header = ["Pin", "Dir", "Side", "Layer", "x (um)", "y (um)", "Along edge (um)", "Group"]
    lines = []
    for row in rows:
        if row["side"] == "area":
            place = ["", "", f"{row['straps']} straps"]
        else:
            place = [row["x_um"], row["y_um"], row["offset_um"]]
        lines.append([row["name"], row["direction"], row["side"], row["layer"], *place, row["group"]])
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write(f".. Generated by scripts/pin_order.py with {command}, from {source} ({len(rows)} pins).\n"
                     f"   Do not edit.\n\n")
        handle.write("\n".join([rule, line(header), rule, *[line(cells) for cells in lines], rule]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--source", help="how the DEF is named in the table's header, by default its path")
    parser.add_argument("--command", default="python3 scripts/pin_order.py", help="the command named in the header")
    arguments = parser.parse_args()
    try:
        scale, points, notches, entries = read_def(arguments.def_file)
        rows = place_pins(scale, outline_edges(points, notches), entries)
    except PinError as error:
        print(f"FAIL pin order: {error}", file=sys.stderr)
        return 1
    write_csv(arguments.csv, rows)
    write_rst(arguments.rst, rows, arguments.source or arguments.def_file, arguments.command)
    sides = {}
    for row in rows:
        sides[row["side"]] = sides.get(row["side"], 0) + 1
    print(f"PASS pin order: {len(rows)} pins, " + ", ".join(f"{count} {side}" for side, count in sides.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
