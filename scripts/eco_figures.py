#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"eco_figures: {message}")


def plain(name):
    return name.replace("\\", "")


# DEF
# Components by name with master, place and orientation; nets by name with their pins and a hash
# of their routing; the special nets as one hash.
def read_def(path):
    components = {}
    nets = {}
    special = hashlib.sha256()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                special.update(stripped.encode())
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+)\s.*\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    match = re.match(r"^- (\S+) (\S+)", text)
                    if not match:
                        fail(f"{path}: cannot read component '{text[:80]}'")
                    components[plain(match.group(1))] = (match.group(2), None)
                    continue
                name, master, status, x, y, orient = match.groups()
                components[plain(name)] = (master, (int(x), int(y), orient))
            else:
                match = re.match(r"^- (\S+)", text)
                if not match:
                    fail(f"{path}: cannot read net '{text[:80]}'")
                head, _, routing = text.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])))
                nets[plain(match.group(1))] = (pins, hashlib.sha256(" ".join(routing.split()).encode()).hexdigest())
    if not components or not nets:
        fail(f"{path}: no components or nets")
    return components, nets, special.hexdigest()


def is_fill(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-route", required=True, help="routed DEF of the start layout, without fill")
    parser.add_argument("--eco-route", required=True)
    parser.add_argument("--start-final", required=True, help="final DEF of the start layout, with fill")
    parser.add_argument("--eco-final", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="patterns of the fill masters")
    parser.add_argument("--touched", required=True, help="nets that the stage rerouted on purpose")
    parser.add_argument("--stage", required=True, help="the stage's own figures")
    parser.add_argument("--diff", required=True, help="summary of the netlist difference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets, start_special = read_def(args.start_route)
    eco_cells, eco_nets, eco_special = read_def(args.eco_route)
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    diff = json.load(open(args.diff))
    stage = dict(line.split(None, 1) for line in open(args.stage) if line.strip())

    # CELLS
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    kept = set(start_cells) & set(eco_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != eco_cells[name][1])

    # NETS
    nets_added = sorted(set(eco_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(eco_nets))
    common = set(start_nets) & set(eco_nets)
    pins_changed = sorted(name for name in common if start_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in common if start_nets[name][1] != eco_nets[name][1])
    rerouted_untouched = [name for name in rerouted if name not in touched]

    # FILL
    start_fill = Counter()
    eco_fill = Counter()
    for counter, path in ((start_fill, args.start_final), (eco_fill, args.eco_final)):
        components, _, _ = read_def(path)
        for name, (master, place) in components.items():
            if is_fill(master, args.fill):
                counter[(master, place)] += 1
    fill_added = sum((eco_fill - start_fill).values())
    fill_removed = sum((start_fill - eco_fill).values())

    lines = [
        f"changed_endpoints {len(diff['changed_endpoints'])}",
        f"cells_copied_from_new_netlist {diff['cells_copied']}",
        f"cells_in_patch {diff['cells_added']}",
        f"database_nets_reused {diff['database_nets_reused']}",
        f"cells_added {len(added)}",
        f"cells_added_by_repair {int(stage['repair_cells'])}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"patch_cells_resized_by_repair {int(stage['resized_cells'])}",
        f"cells_moved {len(moved)}",
        f"nets_added {len(nets_added)}",
        f"nets_removed {len(nets_removed)}",
        f"nets_with_other_pins {len(pins_changed)}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_rerouted_not_touched {len(rerouted_untouched)}",
        f"special_nets_changed {int(start_special != eco_special)}",
        f"fill_cells_added {fill_added}",
        f"fill_cells_removed {fill_removed}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("\n# cells removed\n" + "\n".join(removed) + "\n")
        handle.write("\n# cells resized\n" + "\n".join(f"{name} {start_cells[name][0]} {eco_cells[name][0]}"
                                                    for name in resized) + "\n")
        handle.write("\n# cells moved\n" + "\n".join(f"{name} {start_cells[name][1]} {eco_cells[name][1]}"
                                                  for name in moved) + "\n")
        handle.write("\n# nets rerouted that the stage did not touch\n" + "\n".join(rerouted_untouched) + "\n")
    print("\n".join(lines))
    # Only the patch's own cells may move or change size; anything else is a fault of the stage.
    if moved or resized:
        fail(f"{len(moved)} cells of the start layout moved ({moved[:3]}) and {len(resized)} "
             f"changed master ({resized[:3]})")


if __name__ == "__main__":
    main()
