#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import hashlib
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

# Exit codes of eqcheck
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "eqcheck could not run",
}

# Findings of gatesyn ref after which an x of the reference may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Findings that leave no usable reference
REFUSED_KINDS = {"stop"}


def fail(message):
    print(f"equivalence: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"equivalence: {message}", flush=True)


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def check_sources(args):
    """Fail when a source differs from what the netlist's synthesis read."""
    if not os.path.isfile(args.record):
        fail(f"no synthesis record {args.record}")
    recorded = {}
    with open(args.record) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "file":
                recorded[words[1]] = words[2]
    changed = []
    for path in args.files:
        if path not in recorded:
            changed.append(f"{path} (not read by synthesis)")
        elif file_digest(path) != recorded[path]:
            changed.append(path)
    if changed:
        fail("the RTL changed after the netlist was synthesized: " + " ".join(changed))
    say(f"{len(args.files)} sources match the synthesis record")


def remove_output_ports(text, top, ports):
    """Take output ports off the top module and keep their nets as wires."""
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in the netlist")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, module.end())
    if not end:
        fail(f"module {top} has no endmodule")
    names = [name.strip() for name in module.group(1).split(",")]
    body = text[module.end():end.start()]
    for port in ports:
        if port not in names:
            fail(f"module {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        if not declaration.search(body):
            fail(f"port {port} of {top} is not declared as an output")
        # Drop the output line where the writer also declares the wire, else turn it into one
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(rf"\1wire\2{port};", body, count=1)
    header = text[:module.start(1)] + ",\n    ".join(names) + text[module.end(1):module.end()]
    return header + body + text[end.start():]


def rename_instances(text, path):
    """Rename instances by the pairs in a file, each old name once and no new name in use."""
    with open(path) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            fail(f"{path}: a line needs an old and a new instance name: {' '.join(pair)}")
        old, new = pair
        instance = re.compile(rf"^(\s*\w+\s+)(?:\\{re.escape(old)}\s|{re.escape(old)}(?=\s|\())", re.M)
        found = instance.findall(text)
        if len(found) != 1:
            fail(f"instance {old} occurs {len(found)} times in the netlist, not once")
        if re.search(rf"^\s*\w+\s+\\?{re.escape(new)}(?=\s|\()", text, re.M):
            fail(f"instance name {new} is already in use")
        text = instance.sub(lambda match: f"{match.group(1)}\\{new} ", text, count=1)
        say(f"instance {old} renamed {new}")
    return text


def netlist(args):
    with open(args.input) as handle:
        text = handle.read()
    if args.remove_port:
        text = remove_output_ports(text, args.top, args.remove_port)
    if args.rename_file:
        text = rename_instances(text, args.rename_file)
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    say(f"netlist {args.output} from {args.input}, without ports: {' '.join(args.remove_port) or 'none'}")

    # Copy the synthesis stages beside it, as eqcheck reads no input outside its folder
    if args.stages:
        target = os.path.join(os.path.dirname(args.output), "stages")
        shutil.rmtree(target, ignore_errors=True)
        if not os.path.isdir(args.stages):
            fail(f"no synthesis stages in {args.stages}")
        shutil.copytree(args.stages, target)
        say(f"stages {args.stages} copied to {target}")


def read_findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not line.startswith("/*"):
                kinds.setdefault(words[0], []).append(words[1].strip() if len(words) > 1 else "")
    return kinds


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def job(args):
    # A golden that is itself a netlist of library cells has no findings
    # and no boxes: its macros are the library's cells, as in the candidate
    if args.gate_golden:
        if args.findings or args.boxes or args.hints:
            fail("a netlist golden takes no findings, boxes or hints")
        return write_job(args, "free", [args.golden], [args.candidate], "false")
    if not args.findings or not args.boxes:
        fail("an RTL golden needs its findings and its boxes")
    kinds = read_findings(args.findings)
    for kind in sorted(kinds):
        say(f"reference finding {kind}: {len(kinds[kind])}")
    refused = REFUSED_KINDS & set(kinds)
    if refused:
        fail(f"the reference was not written: {kinds[sorted(refused)[0]][:4]}")
    dont_care = sorted(DONT_CARE_KINDS & set(kinds))
    golden_x = "dont_care" if dont_care else "free"
    if dont_care:
        say(f"golden_x dont_care, because the reference has {' '.join(dont_care)}")
        for kind in dont_care:
            for place in kinds[kind][:8]:
                say(f"  {kind} {place}")

    return write_job(args, golden_x, [args.golden, args.boxes], [args.candidate, args.boxes], "true")


def write_job(args, golden_x, golden, candidate, coarse_cells):
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: {coarse_cells}",
        f"clock: {quoted(args.clock)}",
    ]

    # Guards against pulses need one clock, so several clocks leave crossings to the crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_wall}",
        f"budget_rss_gb: {args.budget_memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"job {args.output}: clocks {' '.join(args.clock)}, constants {' '.join(args.constant) or 'none'}")


def run(args):
    folder = os.path.dirname(os.path.abspath(args.job))
    if os.path.realpath(folder) != folder:
        fail(f"{folder} passes through a symbolic link")
    summary = os.path.join(folder, "summary.txt")
    for stale in (summary, os.path.join(folder, "report.json")):
        if os.path.exists(stale):
            os.remove(stale)

    say(f"running {' '.join(args.tool)} in {folder}")
    start = time.monotonic()
    try:
        with open(os.path.join(folder, "run.log"), "w") as log:
            code = subprocess.call(args.tool, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"{args.level}: eqcheck could not start: {error}")
    wall = time.monotonic() - start
    memory_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    verdict_line = ""
    differences = []
    with open(os.path.join(folder, "run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict_line = line.split("Verdict:", 1)[1].strip()
            elif "Found difference for" in line:
                differences.append(line.split("Found difference for", 1)[1].strip())
    report = {}
    report_path = os.path.join(folder, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    resources = report.get("resources", {})
    counted = report.get("counted", {})

    lines = [
        f"level {args.level}",
        f"netlist {args.netlist}",
        f"exit {code} ({VERDICTS.get(code, 'unknown exit')})",
        f"wall_s {wall:.1f} (eqcheck's own figure {resources.get('wall_s', 'missing')})",
        f"peak_memory_mb {memory_mb:.0f} (eqcheck's own figure {resources.get('peak_rss_mb', 'missing')})",
        f"outputs_compared {counted.get('outputs_compared', 'missing')}",
        f"box_pins_compared {counted.get('box_pins_compared', 'missing')}",
        f"instances_dropped {counted.get('instances_dropped', 'missing')}",
        f"assumes {'; '.join(report.get('assumes', [])) or 'missing'}",
        f"verdict {verdict_line or 'none printed'}",
    ]
    lines += [f"difference {point}" for point in differences[:8]]
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)

    # Pass only on a proof: no answer within the budget is a failure
    if code != 0:
        fail(f"{args.level}: eqcheck exit {code}, {VERDICTS.get(code, 'unknown exit')}; see {folder}/run.log")
    say(f"PASS {args.level}")


def main():
    parser = argparse.ArgumentParser(description="Prepare and run an equivalence job.")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="check the RTL against the synthesis record")
    sources.add_argument("--record", required=True)
    sources.add_argument("files", nargs="+")
    sources.set_defaults(action=check_sources)

    copy = commands.add_parser("netlist", help="copy the candidate netlist without some outputs")
    copy.add_argument("--input", required=True)
    copy.add_argument("--output", required=True)
    copy.add_argument("--top", required=True)
    copy.add_argument("--remove-port", action="append", default=[])
    copy.add_argument("--stages")
    copy.add_argument("--rename-file")
    copy.set_defaults(action=netlist)

    write = commands.add_parser("job", help="write the job file")
    write.add_argument("--output", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--golden", required=True)
    write.add_argument("--boxes")
    write.add_argument("--candidate", required=True)
    write.add_argument("--findings")
    write.add_argument("--gate-golden", action="store_true",
                       help="the golden is a netlist of library cells, not the reference of the RTL")
    write.add_argument("--lib", nargs="+", required=True)
    write.add_argument("--clock", nargs="+", required=True)
    write.add_argument("--constant", nargs="*", default=[])
    write.add_argument("--hints", nargs="*", default=[])
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--budget-wall", type=int, required=True)
    write.add_argument("--budget-memory", type=int, required=True)
    write.set_defaults(action=job)

    check = commands.add_parser("run", help="run the job and judge its exit")
    check.add_argument("--job", required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("tool", nargs=argparse.REMAINDER)
    check.set_defaults(action=run)

    args = parser.parse_args()
    if args.command == "run":
        args.tool = [word for word in args.tool if word != "--"]
        if not args.tool:
            fail("no eqcheck command given")
    args.action(args)


if __name__ == "__main__":
    main()
