#!/usr/bin/env python3
import argparse
import os
import sys

MISSION_CLOCKS = {"core": "clk_core", "cam": "clk_cam", "pix": "clk_pix"}
TEST_CLOCK = "test_clk"
SHOWN = 8


class TreeFileError(Exception):
    pass


class ModeTrees:
    def __init__(self, path, mode):
        self.mode = mode
        self.header = {}
        self.sinks = {}
        self.cells = set()
        self.read(path)

    def read(self, path):
        ended = False
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if ended:
                    raise TreeFileError(f"{path}:{number}: text after the end line")
                kind = fields[0]
                if kind in ("mode", "corner", "layout") and len(fields) == 2:
                    self.header[kind] = fields[1]
                elif kind == "sink" and len(fields) == 4:
                    domain, pin, clocks = fields[1:]
                    if pin in self.sinks:
                        raise TreeFileError(f"{path}:{number}: clock pin {pin} listed twice")
                    self.sinks[pin] = (domain, set() if clocks == "-" else set(clocks.split(",")))
                elif kind == "cell" and len(fields) == 6:
                    self.cells.add(tuple(fields[1:5]))
                elif kind == "end" and len(fields) == 3:
                    if int(fields[1]) != len(self.sinks) or int(fields[2]) != len(self.cells):
                        raise TreeFileError(f"{path}:{number}: end line counts differ from the rows read")
                    ended = True
                else:
                    raise TreeFileError(f"{path}:{number}: cannot parse: {line.strip()[:120]}")
        if not ended:
            raise TreeFileError(f"{path}: no end line, the file is cut short")
        if self.header.get("mode") != self.mode:
            raise TreeFileError(f"{path}: written for mode {self.header.get('mode')}, expected {self.mode}")
        if not self.sinks:
            raise TreeFileError(f"{path}: no clock pins")

    def tree(self, clock, domain, stage="tree"):
        return {name for (c, d, s, name) in self.cells if c == clock and d == domain and s == stage}


def show(failures, title, names):
    names = sorted(names)
    failures.append(f"{title}: {len(names)}")
    for name in names[:SHOWN]:
        failures.append(f"    {name}")
    if len(names) > SHOWN:
        failures.append(f"    and {len(names) - SHOWN} more")


def compare_cells(failures, first, second, clock_first, clock_second, domain, stage):
    cells_first = first.tree(clock_first, domain, stage)
    cells_second = second.tree(clock_second, domain, stage)
    label = f"{domain} {stage}"
    if cells_first - cells_second:
        show(failures, f"{label}: cells on {clock_first} in {first.mode} but not on {clock_second} in {second.mode}",
             cells_first - cells_second)
    if cells_second - cells_first:
        show(failures, f"{label}: cells on {clock_second} in {second.mode} but not on {clock_first} in {first.mode}",
             cells_second - cells_first)
    return len(cells_first), len(cells_second), cells_first == cells_second


def main():
    parser = argparse.ArgumentParser(description="Compare the clock tree cells that each mode times.")
    parser.add_argument("--dir", required=True, help="folder of the MODE.txt files")
    parser.add_argument("--functional", nargs="+", required=True)
    parser.add_argument("--shift", required=True)
    args = parser.parse_args()

    modes = {}
    failures = []
    for mode in args.functional + [args.shift]:
        path = os.path.join(args.dir, f"{mode}.txt")
        try:
            modes[mode] = ModeTrees(path, mode)
        except (OSError, ValueError, TreeFileError) as error:
            failures.append(f"cannot read the trees of {mode}: {error}")
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures))
        return 2

    reference = modes[args.functional[0]]
    for mode, trees in modes.items():
        for key in ("corner", "layout"):
            if trees.header.get(key) != reference.header.get(key):
                failures.append(f"{mode} has {key} {trees.header.get(key)}, {reference.mode} has "
                                f"{reference.header.get(key)}")
        if set(trees.sinks) != set(reference.sinks):
            show(failures, f"clock pins that differ between {reference.mode} and {mode}",
                 set(trees.sinks) ^ set(reference.sinks))
        moved = {pin for pin, (domain, clocks) in trees.sinks.items()
                 if pin in reference.sinks and reference.sinks[pin][0] != domain}
        if moved:
            show(failures, f"clock pins in another domain in {mode} than in {reference.mode}", moved)

    # REACH
    # The flops of the pixel mux and its reset synchronisers run on clk_pix_a and clk_pix_b alone,
    # which the shift mode holds low. They sit in no chain, so in shift they are listed, not failed,
    # provided that every functional mode clocks them.
    held = set()
    for mode, trees in modes.items():
        unclocked = set()
        wrong = set()
        for pin, (domain, clocks) in trees.sinks.items():
            expected = None
            if domain in MISSION_CLOCKS:
                expected = TEST_CLOCK if mode == args.shift else MISSION_CLOCKS[domain]
            if not clocks:
                if mode == args.shift and domain == "none" and all(
                        modes[other].sinks.get(pin, ("", set()))[1] for other in args.functional):
                    held.add(pin)
                else:
                    unclocked.add(pin)
            elif expected and clocks != {expected}:
                wrong.add(f"{pin} ({domain}) has {','.join(sorted(clocks))}")
        if unclocked:
            show(failures, f"clock pins that no clock reaches in {mode}", unclocked)
        if wrong:
            show(failures, f"clock pins of a domain not reached by its own clock alone in {mode}", wrong)

    # SAME TREES
    domains = sorted(MISSION_CLOCKS)
    rows = []
    for domain in domains:
        for mode, trees in modes.items():
            clock = TEST_CLOCK if mode == args.shift else MISSION_CLOCKS[domain]
            if not trees.tree(clock, domain):
                failures.append(f"{domain}: no tree cells on {clock} in {mode}, nothing to compare")
    for other in args.functional[1:]:
        mode_trees = modes[other]
        for clock, domain, stage in sorted({cell[:3] for cell in reference.cells | mode_trees.cells}):
            count_first, count_second, same = compare_cells(failures, reference, mode_trees, clock, clock,
                                                            domain, stage)
            rows.append((f"{clock}:{domain}", stage, reference.mode, count_first, other, count_second, same))
    shift = modes[args.shift]
    for mode in args.functional:
        for domain in domains:
            count_first, count_second, same = compare_cells(failures, modes[mode], shift, MISSION_CLOCKS[domain],
                                                            TEST_CLOCK, domain, "tree")
            rows.append((f"{MISSION_CLOCKS[domain]}/{TEST_CLOCK}:{domain}", "tree", mode, count_first,
                         args.shift, count_second, same))

    # REPORT
    print(f"Clock tree cells by mode, corner {reference.header['corner']}, layout {reference.header['layout']}")
    print(f"{'clock:domain':<24} {'stage':<5} {'mode':<10} {'cells':>5} {'against':<10} {'cells':>5}  result")
    for name, stage, first, count_first, second, count_second, same in rows:
        print(f"{name:<24} {stage:<5} {first:<10} {count_first:>5} {second:<10} {count_second:>5}  "
              f"{'same' if same else 'DIFFERENT'}")
    for mode, trees in modes.items():
        by_domain = {}
        for domain, clocks in trees.sinks.values():
            by_domain[domain] = by_domain.get(domain, 0) + 1
        counts = ", ".join(f"{domain} {count}" for domain, count in sorted(by_domain.items()))
        print(f"{mode}: {len(trees.sinks)} clock pins ({counts})")
    if held:
        print(f"{args.shift}: {len(held)} clock pins outside every DFT clock domain are held by the mode's "
              "constant mission clocks:")
        for pin in sorted(held):
            print(f"    {pin}")
    if failures:
        print("\n".join(f"FAIL {line}" if not line.startswith(" ") else line for line in failures))
        print("FAIL the modes do not share one set of clock trees")
        return 1
    print(f"PASS {', '.join(modes)} reach every domain through the same tree cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
