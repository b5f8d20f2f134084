#!/usr/bin/env python3
"""Build the register block testbench with Verilator and run it at several clock ratios."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# clk and pclk periods in ps, reset tree depth, pclk start phase in ps, power-up reset (1 presetn, 3 both),
# release_taken one cycle after the send (0 or 1), seed
RUNS = [
    ("specified clocks", 833, 10000, 3, 3121, 3, 0, 1),
    ("specified clocks, registered release_taken", 833, 10000, 3, 2203, 3, 1, 9),
    ("specified clocks, no reset tree", 833, 10000, 0, 617, 3, 0, 2),
    ("specified clocks, deep reset tree", 833, 10000, 6, 9001, 3, 1, 3),
    ("specified clocks, presetn alone at power-up", 833, 10000, 3, 4999, 1, 0, 8),
    ("pclk at 3.1 ns", 833, 3100, 3, 1409, 3, 1, 4),
    ("near-equal clocks", 2900, 3000, 2, 1333, 3, 0, 5),
    ("clk slower than pclk", 7000, 2000, 3, 555, 1, 1, 6),
    ("equal periods", 1250, 1250, 3, 311, 3, 0, 7),
]


def build(folder):
    command = [
        "verilator", "--binary", "--timing", "--build-jobs", "2",
        "--timescale", "1ps/100fs", "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-INITIALDLY", "-Wno-ZERODLY",
        "-F", str(HERE / "regs.f"), "--top-module", "regs_tb",
        "-Mdir", str(folder), "-o", "regs_tb",
    ]
    print("build: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("build failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "regs" / "verilator"), help="Verilator build folder")
    parser.add_argument("--steps", type=int, default=0, help="cap on the steps of each reset sweep")
    options = parser.parse_args()
    folder = pathlib.Path(options.build)
    build(folder)

    passed = failed = 0
    for name, clk, pclk, tree, phase, first_reset, late_taken, seed in RUNS:
        words = [f"+clk_ps={clk}", f"+pclk_ps={pclk}", f"+tree={tree}", f"+phase_ps={phase}", f"+first_reset={first_reset}",
                 f"+late_taken={late_taken}", f"+seed={seed}",
                 f"+steps={options.steps}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        print(f"run: {name}: " + " ".join(words), flush=True)
        result = subprocess.run([str(folder / "regs_tb"), *words], capture_output=True, text=True, timeout=600)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("regs_tb:", "FAIL"))]
        ok = result.returncode == 0 and "regs_tb: PASSED" in lines
        for line in lines if not ok else lines[-2:]:
            print("  " + line)
        if not ok and result.stderr:
            print(result.stderr[-2000:])
        print(f"  {'passed' if ok else 'FAILED'}: {name}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
