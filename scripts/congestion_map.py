"""Congestion picture of a global route, drawn from its routing guides.

Each net claims one track on a layer in every routing cell that its guides cover there, however many
of its boxes overlap. A cell's figure is the most that any layer claims over the tracks that the layer
has there. Guides that only reach down to a pin count too, so the picture shows where the guides
crowd and reads higher than the router's own overflow count.
"""
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path):
    nets = []
    with open(path) as guide:
        lines = iter(guide.read().split("\n"))
        for line in lines:
            line = line.strip()
            if not line:
                continue
            net = line
            if next(lines).strip() != "(":
                raise SystemExit(f"{path}: no '(' after net {net}")
            boxes = []
            for entry in lines:
                entry = entry.strip()
                if entry == ")":
                    break
                fields = entry.split()
                if len(fields) < 5:
                    raise SystemExit(f"{path}: unreadable guide line '{entry}' of net {net}")
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                boxes.append((x0, y0, x1, y1, fields[4]))
            nets.append(boxes)
    if not nets:
        raise SystemExit(f"{path}: no guides")
    return nets


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(share):
    # blue below half use, through green and yellow, to red at full use and over
    if share >= 1.0:
        return (200, 0, 0)
    if share < 0.5:
        return (0, 0, int(80 + 300 * share))
    level = (share - 0.5) / 0.5
    return (int(255 * level), 200, 0)


def main():
    guide_path, png_path, dbu = sys.argv[1], sys.argv[2], int(sys.argv[3])
    nets = read_guides(guide_path)
    boxes = [box for net in nets for box in net]
    cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = max(x1 for _, _, x1, _, _ in boxes) // cell + 1
    rows = max(y1 for _, _, _, y1, _ in boxes) // cell + 1
    use = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH_UM}
    for net in nets:
        claimed = set()
        for x0, y0, x1, y1, layer in net:
            if layer not in use:
                continue
            for row in range(y0 // cell, (y1 - 1) // cell + 1):
                for column in range(x0 // cell, (x1 - 1) // cell + 1):
                    claimed.add((layer, row, column))
        for layer, row, column in claimed:
            use[layer][row][column] += 1
    tracks = {layer: cell / dbu / pitch for layer, pitch in PITCH_UM.items()}

    scale = 4
    picture = []
    worst = {layer: 0.0 for layer in PITCH_UM}
    full_cells = 0
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            share = 0.0
            for layer in PITCH_UM:
                layer_share = use[layer][row][column] / tracks[layer]
                worst[layer] = max(worst[layer], layer_share)
                share = max(share, layer_share)
            full_cells += share >= 1.0
            line.extend(colour(share) * scale)
        picture.extend([line] * scale)
    write_png(png_path, columns * scale, rows * scale, picture)

    print(f"CONGESTION cell {cell / dbu:.2f} um, {columns} x {rows} cells, {full_cells} at or over full use")
    for layer in PITCH_UM:
        print(f"CONGESTION {layer} most use {100 * worst[layer]:.0f}%")


if __name__ == "__main__":
    main()
