#!/usr/bin/env python3
"""Build the top-level development bench with Verilator and run it from a zero and several random start states."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# start states: registers at zero, then random values from each seed
STARTS = [("zero", ["+verilator+rand+reset+0"])] + [
    (f"seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]) for seed in (1, 2, 3)
]


def build(folder):
    command = [
        "verilator", "--binary", "--timing", "--assert", "--build-jobs", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-F", str(HERE / "sources.f"), "--top-module", "top_tb",
        "-Mdir", str(folder), "-o", "top_tb",
    ]
    print("build: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("build failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "top" / "verilator"), help="Verilator build folder")
    options = parser.parse_args()
    folder = pathlib.Path(options.build)
    build(folder)

    passed = failed = 0
    for name, words in STARTS:
        print(f"run: {name}: " + " ".join(words), flush=True)
        result = subprocess.run([str(folder / "top_tb"), *words], capture_output=True, text=True, timeout=600)
        for line in result.stdout.splitlines():
            if not line.startswith("- "):
                print("  " + line, flush=True)
        ok = result.returncode == 0 and "top bench: all phases passed" in result.stdout
        if not ok:
            print(result.stderr)
        passed += int(ok)
        failed += int(not ok)
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
