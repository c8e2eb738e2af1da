#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs or its command changed."""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    sha = hashlib.sha256(command.encode())
    for path in sorted(set(paths)):
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="files or globs")
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)
    paths = []
    for pattern in args.inputs:
        found = glob.glob(pattern, recursive=True)
        if not found:
            sys.exit(f"stage input not found: {pattern}")
        paths += [p for p in found if os.path.isfile(p)]
    key = digest(paths, command)
    if os.path.exists(args.stamp) and open(args.stamp).read().strip() == key \
            and all(os.path.exists(p) for p in args.outputs):
        print(f"up to date: {args.stamp}")
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command, shell=True)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"stage left no {missing}")
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
