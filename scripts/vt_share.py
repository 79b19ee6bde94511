#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

FLAVOURS = ("R", "L", "SL")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_PATTERN = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
COMPONENT_PATTERN = re.compile(r"^-\s+(\S+)\s+(\S+)(\s|$)")
HEADER_PATTERN = re.compile(r"^COMPONENTS\s+(\d+)\s*;$")


class DefError(Exception):
    pass


def read_masters(path):
    masters = []
    declared = None
    statement = ""
    statement_line = 0
    with open(path, encoding="ascii", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if declared is None:
                match = HEADER_PATTERN.match(text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "END COMPONENTS":
                if statement:
                    raise DefError(f"line {statement_line}: component not closed by ';'")
                if len(masters) != declared:
                    raise DefError(f"COMPONENTS declares {declared} instances, {len(masters)} were read")
                return masters
            if not text:
                continue
            if not statement:
                statement_line = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT_PATTERN.match(statement)
            if not match:
                raise DefError(f"line {statement_line}: cannot parse component: {statement[:120]}")
            masters.append(match.group(2))
            statement = ""
    if declared is None:
        raise DefError("no COMPONENTS section")
    raise DefError("COMPONENTS section has no END COMPONENTS")


def classify(master, sram_patterns):
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in sram_patterns):
        return "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("DECAP"):
        return "decap"
    match = CELL_PATTERN.match(master)
    if match:
        return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--sram", action="append", default=None,
                        help="master pattern of an SRAM macro (default fakeram7_*)")
    args = parser.parse_args()
    sram_patterns = args.sram or ["fakeram7_*"]

    try:
        masters = read_masters(args.def_file)
    except (OSError, DefError) as error:
        print(f"FAIL cannot read {args.def_file}: {error}")
        return 2

    counts = dict.fromkeys(FLAVOURS + ("sram", "tap", "filler", "decap"), 0)
    unknown = {}
    for master in masters:
        kind = classify(master, sram_patterns)
        if kind is None:
            unknown[master] = unknown.get(master, 0) + 1
        else:
            counts[kind] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:10])
        print(f"FAIL {args.def_file}: masters of no known threshold or class: {listed}")
        return 2

    base = sum(counts[flavour] for flavour in FLAVOURS)
    if base == 0:
        print(f"FAIL {args.def_file}: no standard cells found")
        return 2

    # TABLE
    print(f"Threshold flavours in {args.def_file}")
    print(f"{'flavour':<8} {'instances':>10} {'share':>8}")
    for flavour in FLAVOURS:
        share = 100.0 * counts[flavour] / base
        print(f"{FLAVOUR_NAMES[flavour]:<8} {counts[flavour]:>10} {share:>7.2f}%")
    print(f"{'base':<8} {base:>10} {100.0:>7.2f}%")
    print("The base is every standard-cell instance with a threshold suffix. SRAM macros, tap, filler "
          "and decap cells are outside it:")
    for kind in ("sram", "tap", "filler", "decap"):
        print(f"{kind:<8} {counts[kind]:>10}")
    print(f"{'total':<8} {len(masters):>10}")

    # VERDICT
    slvt_share = 100.0 * counts["SL"] / base
    verdict = "PASS" if slvt_share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {slvt_share:.2f}% of {base} standard cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
