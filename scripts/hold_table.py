#!/usr/bin/env python3
"""Hold buffers by path"""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
import time

START = time.monotonic()
HOLD_NAME = re.compile(r"hold\d+")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
MODES = ("func", "shift")
GROUPS = (
    ("scan", "scan shift, flop to neighbour SI"),
    ("ram", "from RAM outputs"),
    ("ports", "from input ports"),
    ("rest", "the rest"),
)


class TableError(Exception):
    pass


def say(message):
    print(f"hold table [{time.monotonic() - START:7.1f} s] {message}", flush=True)


def read_config(words):
    config = {"logs": []}
    for word in words:
        key, _, value = word.partition("=")
        if key == "logs":
            config["logs"].append(value)
        else:
            config[key] = value
    for key in ("name", "revision", "level", "top", "netlist", "spef", "func_sdc", "shift_sdc", "logs"):
        if not config.get(key):
            raise TableError(f"configuration {words} has no {key}=")
    return config


# Netlist cells

def read_cells(path):
    """Instance name and master of every cell at the netlist's top"""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def count_buffers(config):
    cells = read_cells(config["netlist"])
    if not cells:
        raise TableError(f"no cells in {config['netlist']}")
    buffers = sorted(name for name in cells if HOLD_NAME.fullmatch(name))
    masters = collections.Counter(cells[name] for name in buffers)

    # Count delay cells that hold repair sized up from other buffers
    resized = collections.Counter()
    for name, master in cells.items():
        if master.startswith("HB") and not HOLD_NAME.fullmatch(name):
            resized[re.sub(r"\d+", "N", name)] += 1
    return buffers, masters, resized


# Flow logs

def count_inserted(log_dirs):
    """Hold buffers that each stage's log reports as inserted"""
    stages = collections.Counter()
    read = 0
    for folder in log_dirs:
        if not os.path.isdir(folder):
            raise TableError(f"no log folder {folder}")
        for log in sorted(os.listdir(folder)):
            if not log.endswith(".log"):
                continue
            read += 1
            with open(os.path.join(folder, log), errors="replace") as handle:
                for line in handle:
                    match = INSERTED.search(line)
                    if match:
                        stages[os.path.join(*folder.rstrip("/").split("/")[-3:-1], log)] += int(match.group(1))
    if not read:
        raise TableError(f"no logs in {', '.join(log_dirs)}")
    return stages


# Timer sessions

def run_timer(config, mode, options, buffer_file):
    out = os.path.join(options.out, f"{config['name']}_{mode}.tsv")
    log = os.path.join(options.out, f"{config['name']}_{mode}.log")
    if options.reuse and os.path.isfile(out):
        say(f"{config['name']} {mode}: reusing {out}")
        return out
    netlists = [config["netlist"]]
    if config.get("slice_netlist"):
        netlists.insert(0, config["slice_netlist"])
    for path in netlists + [config["spef"], config[f"{mode}_sdc"], config.get("slice_spef") or config["spef"]]:
        if not os.path.isfile(path):
            raise TableError(f"{config['name']}: no file {path}")
    environment = dict(os.environ)
    environment.update({
        "HOLD_MODE": mode,
        "HOLD_TOP": config["top"],
        "HOLD_LIBS": " ".join(options.libs),
        "HOLD_NETLISTS": " ".join(netlists),
        "HOLD_SPEF": config["spef"],
        "HOLD_SLICE_SPEF": config.get("slice_spef", ""),
        "HOLD_SLICE": config.get("slice", ""),
        "HOLD_SDC": config[f"{mode}_sdc"],
        "HOLD_BUFFERS": buffer_file,
        "HOLD_OUT": out,
    })
    if os.path.exists(out):
        os.remove(out)

    # Run one session and echo its progress lines
    say(f"{config['name']} {mode}: timer session, log {log}")
    started = time.monotonic()
    command = [options.timer, "-threads", str(options.threads), "-no_init", "-no_splash", "-exit", options.tcl]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("hold paths", "mapped", "annotated", "searched", "worst slack")) or " endpoint paths " in line:
                say(f"{config['name']} {mode}: {line.rstrip()}")
        process.wait()
    if process.returncode or not os.path.isfile(out):
        raise TableError(f"{config['name']} {mode}: the timer failed (exit {process.returncode}); see {log}")
    say(f"{config['name']} {mode}: done in {time.monotonic() - started:.0f} s")
    return out


def read_paths(path, buffers):
    paths = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            paths[row["buffer"]] = row
    missing = set(buffers) - set(paths)
    if missing:
        raise TableError(f"{path} lacks {len(missing)} buffers, such as {sorted(missing)[0]}")
    return paths


# Groups

def pin_name(pin):
    return pin.rsplit("/", 1)[-1]


def cell_kind(cell):
    if cell == "port":
        return "port"
    if cell.startswith("fakeregfile"):
        return "ram"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    return "other"


def end_kind(row):
    kind = cell_kind(row["end_cell"])
    if kind == "flop":
        return "flop " + pin_name(row["end"])
    if kind == "ram":
        return "RAM input"
    if kind == "port":
        return "output port"
    return f"{kind} {pin_name(row['end'])}"


def timed(row):
    return row["slack_ps"] != "untimed"


def is_scan(row):
    return timed(row) and pin_name(row["end"]) == "SI" and cell_kind(row["end_cell"]) == "flop"


def classify(name, func, shift):
    """Path, group and notes of one buffer"""
    notes = []
    loads = set(func["loads"].split(",")) - {""}
    if "SI" in loads and len(loads) > 1:
        notes.append("chain feeds SI and other pins")
    if is_scan(shift):
        row = shift
        if timed(func) and not is_scan(func):
            notes.append("worst shift path at SI, worst functional path elsewhere")
    elif timed(func):
        row = func
    elif timed(shift):
        row = shift
    else:
        return None, "rest", notes + ["untimed"]
    start = cell_kind(row["start_cell"])
    if start == "port":
        group = "ports"
    elif start == "ram":
        group = "ram"
    elif start == "flop" and is_scan(row):
        group = "scan"
        if row["mode"] != "shift":
            notes.append("scan path timed in func")
    else:
        group = "rest"
    return row, group, notes


def summary(rows):
    """Distinct paths and their skew: capture minus launch clock arrival"""
    distinct = {}
    for row in rows:
        distinct[(row["mode"], row["start"], row["end"])] = float(row["capture_ps"]) - float(row["launch_ps"])
    skews = sorted(distinct.values())
    if not skews:
        return 0, None
    return len(skews), (skews[0], statistics.median(skews), skews[-1])


def tabulate(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def skew_cells(stats):
    if stats is None:
        return ["-", "-", "-"]
    return [f"{value:.1f}" for value in stats]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", action="append", required=True, metavar="KEY=VALUE")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' results that are already written")
    options = parser.parse_args()
    if options.threads > 4:
        parser.error("the timer runs at four threads or fewer")
    os.makedirs(options.out, exist_ok=True)

    table = []
    rest_kinds = []
    checks = []
    notes_seen = []
    for words in options.config:
        config = read_config(words)
        label = f"{config['level']} {config['revision']}"

        # Find the hold buffers by the hold repair's names
        buffers, masters, resized = count_buffers(config)
        if not buffers:
            raise TableError(f"{config['name']}: no cell named hold<N> in {config['netlist']}")
        buffer_file = os.path.join(options.out, f"{config['name']}_buffers.txt")
        with open(buffer_file, "w") as handle:
            handle.write("\n".join(buffers) + "\n")
        say(f"{config['name']}: {len(buffers)} hold buffers in {config['netlist']}, "
            + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
        if resized:
            say(f"{config['name']}: delay cells under other names, " + ", ".join(f"{count} {name}" for name, count in sorted(resized.items())))

        # Cross-check the count with the flow's logs
        stages = count_inserted(config["logs"])
        inserted = sum(stages.values())
        for stage, count in sorted(stages.items()):
            say(f"{config['name']}: {stage} reports {count} inserted")
        checks.append([label, str(len(buffers)), str(inserted), str(len(buffers) - inserted), str(sum(resized.values()))])

        # Time both modes, then take each buffer's path
        paths = {mode: read_paths(run_timer(config, mode, options, buffer_file), buffers) for mode in MODES}
        grouped = collections.defaultdict(list)
        counts = collections.Counter()
        note_counts = collections.Counter()
        rest = collections.Counter()
        with open(os.path.join(options.out, f"{config['name']}_groups.tsv"), "w") as handle:
            handle.write("# generated by scripts/hold_table.py\n")
            handle.write("buffer\tgroup\tmode\tslack_ps\tstart\tend\tskew_ps\tloads\tnotes\n")
            for name in buffers:
                row, group, notes = classify(name, paths["func"][name], paths["shift"][name])
                counts[group] += 1
                note_counts.update((group, note) for note in notes)
                if row is None:
                    rest["untimed"] += 1
                    handle.write(f"{name}\t{group}\t-\t-\t-\t-\t-\t{paths['func'][name]['loads']}\t{','.join(notes)}\n")
                    continue
                grouped[group].append(row)
                if group == "rest":
                    rest[f"{cell_kind(row['start_cell'])} to {end_kind(row)}"] += 1
                skew = float(row["capture_ps"]) - float(row["launch_ps"])
                handle.write(f"{name}\t{group}\t{row['mode']}\t{row['slack_ps']}\t{row['start']}\t{row['end']}\t"
                             f"{skew:.3f}\t{row['loads']}\t{','.join(notes)}\n")
        if sum(counts.values()) != len(buffers):
            raise TableError(f"{config['name']}: {sum(counts.values())} buffers grouped of {len(buffers)}")
        for key, title in GROUPS:
            count, stats = summary(grouped[key])
            mode = "shift" if key == "scan" else "func"
            modes = sorted({row["mode"] for row in grouped[key]})
            if modes and modes != [mode]:
                mode = "/".join(modes)
            table.append([label, title, str(counts[key]), str(count), mode] + skew_cells(stats))
            say(f"{config['name']}: {title}: {counts[key]} buffers on {count} paths, skew {skew_cells(stats)}")
        for kind, count in sorted(rest.items(), key=lambda item: -item[1]):
            rest_kinds.append([label, kind, str(count)])
        for (group, note), count in sorted(note_counts.items()):
            notes_seen.append([label, note, group, str(count)])
            say(f"{config['name']}: {count} buffers noted {note}")

    # Write and print the tables
    lines = [f".. generated by scripts/hold_table.py at the {options.corner} corner", ""]
    lines += tabulate(["Level", "Group", "Buffers", "Paths", "Mode", "Skew min", "Median", "Max"], table)
    lines += ["", "Skew is capture minus launch clock arrival in ps, over the distinct paths.", ""]
    lines += tabulate(["Level", "Rest, start to end", "Buffers"], rest_kinds)
    lines += [""]
    lines += tabulate(["Level", "In the netlist", "Logs inserted", "Difference", "Delay cells sized"], checks)
    if notes_seen:
        lines += [""]
        lines += tabulate(["Level", "Note", "Group", "Buffers"], notes_seen)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "hold_table.rst"), "w") as handle:
        handle.write(text)
    print(text, end="")
    say(f"wrote {os.path.join(options.out, 'hold_table.rst')}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"hold table FAIL {error}", flush=True)
        sys.exit(1)
