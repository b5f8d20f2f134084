#!/usr/bin/env python3
"""Stage input hash"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the hash of a stage's inputs, only when it changes.")
    parser.add_argument("stamp", help="file that holds the hash")
    parser.add_argument("--files", nargs="*", default=[], help="input files, hashed by content")
    parser.add_argument("--values", nargs="*", default=[], help="settings as NAME=VALUE")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: input {path} is missing")
        with open(path, "rb") as handle:
            file_digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"file {path} {file_digest}")
    for value in args.values:
        lines.append(f"value {value}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    name = os.path.basename(args.stamp)
    if old == text:
        print(f"{name}: inputs unchanged")
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)
    print(f"{name}: inputs changed, stage will run")


if __name__ == "__main__":
    main()
