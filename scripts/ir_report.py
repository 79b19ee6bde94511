"""Copies the static IR report of each rail from a sign-off output folder, with the check's verdict
and items. It never writes a report of its own: a folder without the ir check or a rail's log fails."""
import argparse
import json
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="folder for the copies; without it the folder is only checked")
    arguments = parser.parse_args()
    folder = arguments.signoff_out

    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        print(f"FAIL no sign-off report {report_path}: run make signoff, or give SIGNOFF_OUT=FOLDER of a "
              f"sign-off run that includes the ir check")
        return 1
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {report_path} cannot be read: {error}")
        return 1
    if report.get("top") != arguments.top:
        print(f"FAIL {report_path} is a run on {report.get('top')!r}, not {arguments.top}")
        return 1
    check = checks.get("ir")
    if not isinstance(check, dict) or "status" not in check:
        print(f"FAIL {report_path} has no ir check; the run left it out")
        return 1

    lines = [
        f"sign-off run: {os.path.realpath(folder)}",
        f"verdict of the run: {report.get('verdict', 'none')}",
        f"ir check: {check['status']}",
    ]
    lines += [f"  {item.get('name')}: {item.get('status')}, {item.get('text')}" for item in check.get("items", [])]
    lines += [f"  note: {note}" for note in check.get("notes", [])]

    missing = []
    for rail in arguments.rails:
        log = os.path.join(folder, "ir", f"{rail}.log")
        if not os.path.isfile(log) or "Percentage drop" not in open(log).read():
            missing.append(log)
        elif not any(item.get("name") == f"drop/{rail}" for item in check.get("items", [])):
            missing.append(f"item drop/{rail} in {report_path}")
    if missing:
        for name in missing:
            print(f"FAIL no IR report: {name}")
        return 1

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        for rail in arguments.rails:
            shutil.copyfile(os.path.join(folder, "ir", f"{rail}.log"), os.path.join(arguments.out, f"ir_{rail}.rpt"))
        with open(os.path.join(arguments.out, "ir_summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
