#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"bench_runs: {message}")


def run_name(words):
    return ",".join(word.lstrip("+") for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out")
    parser.add_argument("--print", dest="field", choices=["top", "timescale", "period"])
    parser.add_argument("--only", help="the one plusargs entry to set up, as the design file writes it")
    parser.add_argument("--moved-from", default="",
                        help="paths under this folder are read from the design file's own folder")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        fields = {"top": bench["top"], "timescale": bench["timescale"], "period": period}
        entries = bench["plusargs"]
        if args.only is not None:
            if args.only not in entries:
                fail(f"{args.design} has no plusargs entry {args.only!r}")
            entries = [args.only]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"{args.design}: {error!r}")

    if args.field:
        print(fields[args.field])
        return
    if not args.out:
        fail("give --out or --print")

    # PATHS
    # Paths in a design file are relative to the project's root. A design file that sits in a
    # copy of the sources has its data folder below its own folder.
    root = os.path.dirname(os.path.abspath(args.design))
    moved_from = os.path.abspath(args.moved_from) if args.moved_from else None

    def located(path):
        path = os.path.abspath(path)
        if moved_from and (path == moved_from or path.startswith(moved_from + os.sep)):
            path = os.path.join(root, os.path.relpath(path, moved_from))
        if not os.path.exists(path):
            fail(f"{path} named in {args.design} does not exist")
        return path

    sources = [located(path) for path in design["files"] + bench["files"]]
    includes = [located(path) for path in bench["inc"]]

    # The bench opens its case files below the folder it runs in, at the data folder's place
    # relative to the design file.
    data = []
    for path in bench["data"]:
        folder = located(path)
        place = os.path.relpath(folder, root)
        if place.startswith(".."):
            fail(f"data folder {path} is not below {root}")
        data.append((place, folder))

    # RUN FOLDERS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        for folder in includes:
            handle.write(f"+incdir+{folder}\n")
        for path in sources:
            handle.write(f"{path}\n")

    names = []
    for entry in entries:
        words = entry.split()
        if not words or any(not word.startswith("+") for word in words):
            fail(f"plusargs entry {entry!r} is not a list of plusargs")
        name = run_name(words)
        folder = re.sub(r"[^A-Za-z0-9_.-]", "_", name)
        if folder in [known for known, _ in names]:
            fail(f"two plusargs entries give the run folder {folder}")
        names.append((folder, name))
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)
        with open(os.path.join(args.out, folder, "plusargs.f"), "w") as handle:
            for word in words + [f"+period_ns={period}"]:
                handle.write(f"{word}\n")
        for place, target in data:
            link = os.path.join(args.out, folder, place)
            os.makedirs(os.path.dirname(link), exist_ok=True)
            os.symlink(target, link)

    for folder, name in names:
        print(folder, name)


if __name__ == "__main__":
    main()
