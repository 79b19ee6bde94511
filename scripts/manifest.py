"""Writes the hand-off manifest: the commit and the layout run, then name, size and sha256 of every
file in the folder."""
import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def stale_inputs(stamp):
    """Files listed in a stage's content stamp whose content differs now."""
    differ = []
    for line in open(stamp):
        digest, name = line.rstrip("\n").split(None, 1)
        try:
            with open(name, "rb") as handle:
                now = hashlib.sha256(handle.read()).hexdigest()
        except OSError:
            now = None
        if now != digest:
            differ.append(name)
    return differ


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stamps", nargs="+", required=True)
    parser.add_argument("--signoff-out", required=True)
    arguments = parser.parse_args()

    head = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"# commit {head}, " + ("clean tree" if not changes else f"tree with {len(changes)} changed files")]
    lines.append(f"# layout run {os.path.realpath(arguments.build)}")
    for stamp in arguments.stamps:
        if not os.path.isfile(stamp):
            lines.append(f"# {stamp}: missing, the stage's inputs are unknown")
            continue
        differ = stale_inputs(stamp)
        state = "matches this tree" if not differ else "differs from this tree in " + ", ".join(differ)
        lines.append(f"# {stamp}: {state}")
    lines.append(f"# IR reports from {os.path.realpath(arguments.signoff_out)}")

    manifest = os.path.join(arguments.dir, "manifest.txt")
    for root, _, files in os.walk(arguments.dir):
        for name in sorted(files):
            path = os.path.join(root, name)
            if path == manifest:
                continue
            relative = os.path.relpath(path, arguments.dir)
            lines.append(f"{relative} {os.path.getsize(path)} {sha256(path)}")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("#")))
    print(f"{len([line for line in lines if not line.startswith('#')])} files in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
