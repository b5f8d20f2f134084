#!/usr/bin/env python3
"""APB wait bound test runner"""

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys
import threading
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

MODELS = ["models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_64x64.sv", "models/fakeregfile_128x64.sv"]
DESIGN = "designs/reduce_engine.json"
RUN_LIMIT = 120


def write_sources(sources, folder):
    """Write the file list of the engine in one source tree, with the models and the bench."""
    design = sources / DESIGN
    try:
        names = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"error: cannot read the engine's files from {design}: {error}")
    files = [sources / name for name in MODELS + names] + [HERE / "apb_wait_tb.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("error: missing sources: " + ", ".join(missing))
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return file_list


def simulate(command, folder, log, label):
    """Run the bench, echoing its progress lines as they come, and return the exit status and lines."""
    lines = []
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        log.write_text(str(error) + "\n")
        return None, [str(error)]

    # Stop the simulator at the wall-time limit, even one that prints nothing more
    timer = threading.Timer(RUN_LIMIT, process.kill)
    timer.start()
    with log.open("w") as output:
        for line in process.stdout:
            output.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("input ", "FAIL ", "ERROR", "TEST ")):
                print(f"  {label}: {line}", flush=True)
        status = process.wait()
        if not timer.is_alive():
            lines.append(f"FAIL {label}: simulation stopped after {RUN_LIMIT} s")
            output.write(lines[-1] + "\n")
            print(f"  {label}: {lines[-1]}", flush=True)
            status = None
    timer.cancel()
    return status, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""),
                        help="simulator command that compiles and runs (default: $SIMULATE)")
    parser.add_argument("--sources", default=str(ROOT),
                        help="root of the source tree, holding designs/, rtl/ and models/ (default: the repository)")
    parser.add_argument("--revision", default="A0", help="name of the revision in the report")
    parser.add_argument("--build", default=str(ROOT / "build" / "apb_wait"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the payloads")
    options = parser.parse_args()
    simulator = shlex.split(options.simulate)
    if not simulator:
        sys.exit("error: no simulator command, give --simulate or set SIMULATE")

    # Keep a relative command path valid, as the run starts in its own folder
    if os.sep in simulator[0]:
        simulator[0] = os.path.abspath(simulator[0])
    sources = pathlib.Path(options.sources).absolute()
    folder = pathlib.Path(options.build).absolute() / options.revision.lower()
    label = options.revision

    # Build and run the bench
    print(f"{label}: sources in {sources}", flush=True)
    file_list = write_sources(sources, folder)
    command = simulator + ["-f", str(file_list), "--top", "apb_wait_tb", f"+seed={options.seed}"]
    print(f"{label}: run: " + " ".join(command), flush=True)
    start = time.monotonic()
    log = folder / "run.log"
    status, lines = simulate(command, folder, log, label)
    seconds = time.monotonic() - start

    # Judge the run by its exit status and closing line
    closing = [line for line in lines if line.startswith("TEST ")]
    passed = status == 0 and closing == ["TEST PASS"]
    failures = [line for line in lines if line.startswith("FAIL ")]
    if not passed and not failures:
        print("\n".join(f"  {label}: {line}" for line in lines[-20:]))
    verdict = "PASS" if passed else "FAIL"
    print(f"{label}: apb wait test {verdict} in {seconds:.1f} s (exit {status}, {len(failures)} failed checks, "
          f"log {log})", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
