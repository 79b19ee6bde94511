"""Collects the RESULT lines of the per-mode and per-corner sessions into one table, and fails on
a figure that is missing, unreadable or negative."""
import argparse
import sys

COLUMNS = [
    ("setup_wns", "setup WNS"),
    ("setup_tns", "setup TNS"),
    ("hold_wns", "hold WNS"),
    ("hold_tns", "hold TNS"),
    ("pulse_root", "pulse, mux root"),
    ("pulse_port", "pulse, clk_pix_out"),
]
PULSE_MIN_PS = 2080.0                   # set_min_pulse_width on the mux root in the mode SDC
NO_PIXEL_CLOCK = {"scan_shift"}         # the pixel clocks are held low in shift


def read_results(logs):
    results = {}
    for path in logs:
        try:
            lines = [line.split() for line in open(path) if line.startswith("RESULT ")]
        except OSError as error:
            raise ValueError(f"{path}: {error.strerror}")
        if len(lines) != 1:
            raise ValueError(f"{path}: {len(lines)} RESULT lines, 1 expected")
        fields = lines[0]
        if len(fields) % 2 != 1:
            raise ValueError(f"{path}: unpaired figure in {' '.join(fields)}")
        mode, corner = fields[1], fields[2]
        figures = {}
        for key, value in zip(fields[3::2], fields[4::2]):
            try:
                figures[key] = float(value)
            except ValueError:
                raise ValueError(f"{path}: {key} reads {value!r}")
        results[(mode, corner)] = figures
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--trees", required=True, help="verdict line of the one-set-of-trees check")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    misses = []
    try:
        results = read_results(arguments.logs)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    header = ["mode", "corner"] + [title for _, title in COLUMNS]
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            figures = results.get((mode, corner))
            if figures is None:
                misses.append(f"{mode} {corner}: no figures")
                rows.append([mode, corner] + ["missing"] * len(COLUMNS))
                continue
            row = [mode, corner]
            for key, title in COLUMNS:
                if key.startswith("pulse") and mode in NO_PIXEL_CLOCK:
                    if key in figures:
                        misses.append(f"{mode} {corner}: {title} measured where the pixel clocks are held")
                    row.append("n/a")
                    continue
                if key not in figures:
                    misses.append(f"{mode} {corner}: {title} missing")
                    row.append("missing")
                    continue
                value = figures[key]
                slack = value - PULSE_MIN_PS if key.startswith("pulse") else value
                if slack < 0:
                    misses.append(f"{mode} {corner}: {title} {value:.2f} ps")
                row.append(f"{value:.2f}")
            rows.append(row)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"Times in ps. Pulse is the narrower phase, at least {PULSE_MIN_PS:.0f} ps; "
          f"n/a where the mode holds the pixel clocks low.")
    print(f"one set of trees: {arguments.trees}")
    if not arguments.trees.startswith("PASS"):
        misses.append("the one-set-of-trees check did not pass")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print(f"PASS {len(rows)} mode and corner pairs, every figure present and met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
