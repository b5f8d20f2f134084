#!/usr/bin/env python3
"""RAM clock gate test runner"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

MODELS = ["models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv"]
LIBRARY = ["rtl/lib/clock_gate.sv"]
WRAPPERS = {"ram_128x64": 128, "ram_64x64": 64}

# Variants: folder, title, gate instance whose enable is tied high, its pin
VARIANTS = [
    ("normal", "gates as designed", None, None),
    ("read_gate_open", "read gate left open", "u_read_gate", "rclk"),
    ("write_gate_open", "write gate left open", "u_write_gate", "wclk"),
]

SUMMARY = {
    "traffic": re.compile(r"^(\w+): (\d+) cycles, (\d+) reads, (\d+) writes, (\d+) scan cycles with (\d+) writes blocked$"),
    "rclk": re.compile(r"^(\w+): rclk checked in (\d+) idle and (\d+) active cycles, (\d+) errors$"),
    "wclk": re.compile(r"^(\w+): wclk checked in (\d+) idle and (\d+) active cycles, (\d+) errors$"),
    "data": re.compile(r"^(\w+): read_data compared in (\d+) cycles, held in (\d+), (\d+) same-word reads left out, "
                       r"(\d+) words read back$"),
}


def open_gate(text, instance, source):
    """Tie the enable of one clock gate instance to 1, or stop if the instance is not found exactly once."""
    pattern = re.compile(r"(clock_gate\s+" + instance + r"\s*\([^;]*?\.enable\s*\(\s*)\w+(\s*\))")
    result, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        sys.exit(f"error: the enable of {instance} was found {count} times in {source}, not once")
    return result


def write_sources(folder, instance):
    """Write the file list of one variant, with scratch copies of the wrappers where a gate is opened."""
    folder.mkdir(parents=True, exist_ok=True)
    files = [ROOT / name for name in MODELS + LIBRARY]
    for wrapper in WRAPPERS:
        source = ROOT / "rtl" / "lib" / f"{wrapper}.sv"
        if instance is None:
            files.append(source)
            continue
        copy = folder / source.name
        copy.write_text(open_gate(source.read_text(), instance, source))
        print(f"  {copy}: {instance} enable tied to 1'b1", flush=True)
        files.append(copy)
    files.append(HERE / "ram_gate_tb.sv")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return file_list


def summarize(lines):
    """Collect the bench's closing counts, or None where a line is missing."""
    found = {}
    for line in lines:
        for key, pattern in SUMMARY.items():
            match = pattern.match(line)
            if match:
                found[key] = [int(value) for value in match.groups()[1:]]
    return found if len(found) == len(SUMMARY) else None


def simulate(simulator, file_list, words, seed, log):
    command = simulator + ["-f", str(file_list), "--top", "ram_gate_tb", "-G", f"WORDS={words}", f"+seed={seed}"]
    print("  run: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=file_list.parent, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error) + "\n")
        return None, [str(error)]
    log.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""),
                        help="simulator command that compiles and runs (default: $SIMULATE)")
    parser.add_argument("--build", default=str(ROOT / "build" / "ram_gate"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random traffic")
    options = parser.parse_args()
    simulator = shlex.split(options.simulate)
    if not simulator:
        sys.exit("error: no simulator command, give --simulate or set SIMULATE")

    # Keep a relative command path valid, as each run starts in its own folder
    if os.sep in simulator[0]:
        simulator[0] = os.path.abspath(simulator[0])
    build = pathlib.Path(options.build).absolute()

    results = []
    for folder_name, title, instance, pin in VARIANTS:
        print(f"{title}:", flush=True)
        file_list = write_sources(build / folder_name, instance)
        for wrapper, words in WRAPPERS.items():
            log = build / folder_name / f"{wrapper}.log"
            status, lines = simulate(simulator, file_list, words, options.seed, log)
            tail = [line for line in lines if line.strip()][-1:] or [""]
            counts = summarize(lines)
            errors = [line for line in lines if line.startswith("ERROR ")]

            # Check a normal run for a pass with every kind of cycle seen
            if instance is None:
                ok = status == 0 and tail[0] == "TEST PASS" and counts is not None
                if ok:
                    traffic, read_pin, write_pin, data = counts["traffic"], counts["rclk"], counts["wclk"], counts["data"]
                    ok = min(read_pin[:2] + write_pin[:2]) > 0 and traffic[3] > 0 and data[2] > 0 and data[3] > 0
                    print(f"  {wrapper}: {traffic[0]} cycles, {traffic[1]} reads, {traffic[2]} writes, "
                          f"{traffic[3]} scan cycles ({traffic[4]} writes blocked)")
                    print(f"  {wrapper}: idle cycles checked: rclk {read_pin[0]}, wclk {write_pin[0]}; "
                          f"active cycles checked: rclk {read_pin[1]}, wclk {write_pin[1]}")
                    print(f"  {wrapper}: read_data compared in {data[0]} cycles, {data[2]} same-word reads left out, "
                          f"{data[3]} words read back")
                verdict = "passed" if ok else "FAILED"
                if not ok:
                    print("\n".join("    " + line for line in (errors[:10] or lines[-20:])))
                print(f"  {wrapper}: {verdict} (exit {status}, log {log.relative_to(build)})", flush=True)

            # Check an open-gate run for a failure on the opened pin
            else:
                pin_errors = counts[pin][2] if counts else 0
                ok = status not in (0, None) and tail[0] == "TEST FAIL" and pin_errors > 0
                for line in errors[:3]:
                    print("    " + line)
                if ok:
                    verdict = "gate left open: failed as expected"
                    print(f"  {wrapper}: {pin} failed in {pin_errors} cycles; {verdict}", flush=True)
                elif status == 0:
                    verdict = "gate left open: PASSED, which it must not"
                    print(f"  {wrapper}: {verdict}", flush=True)
                else:
                    verdict = "gate left open: did not fail on its pin"
                    print("\n".join("    " + line for line in lines[-20:]))
                    print(f"  {wrapper}: {verdict} (exit {status}, {pin} errors {pin_errors})", flush=True)
            results.append((title, wrapper, ok))

    bad = [f"{title}, {wrapper}" for title, wrapper, ok in results if not ok]
    print(f"ram gate test: {len(results) - len(bad)} of {len(results)} runs as expected")
    for item in bad:
        print(f"  not as expected: {item}")
    return 0 if not bad else 1


if __name__ == "__main__":
    sys.exit(main())
