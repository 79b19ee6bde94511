#!/usr/bin/env python3
"""Copy the sources that design.json names and apply the patches given, if any, to the copy."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def copy_path(path, out):
    target = os.path.join(out, path)
    if os.path.isdir(path):
        shutil.copytree(path, target, dirs_exist_ok=True)
    elif os.path.isfile(path):
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copy2(path, target)
    else:
        sys.exit(f"eco_src: {path} named in the design file does not exist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    copied = design["files"] + bench["files"] + bench["inc"] + bench["data"]

    # COPY
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for path in copied:
        copy_path(path, args.out)

    # Files that a patch touches outside the design's own lists, such as a project check's
    # testbench, are copied too.
    for patch in args.patches:
        for line in open(patch):
            if line.startswith("+++ b/"):
                path = line[6:].split("\t")[0].strip()
                if os.path.isfile(path) and not os.path.exists(os.path.join(args.out, path)):
                    copy_path(path, args.out)

    # PATCHES
    # Every patch must apply whole; a hunk that is rejected or offset by fuzz stops the build.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", args.out,
                                 "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_src: {patch} does not apply")

    # DESIGN FILE OF THE COPY
    def moved(path):
        return os.path.join(args.out, path)

    design["files"] = [moved(path) for path in design["files"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_src: {len(args.patches)} patches applied to {args.out}")


if __name__ == "__main__":
    main()
