#!/usr/bin/env python3
"""Next-state functions of the registers that B0's slice change reaches

Evaluates the flat slice netlist's logic on random register states, RAM
words and inputs, with every library cell read from its Liberty function,
and compares the D input of each register that the change reaches, and the
change's own nets, with the patched RTL's expression of the same registers
(rtl/slice/match_unit.sv with eco/b0_rtl.patch). A diagnostic of record r22,
not a proof: each register is free here, so a state that no run reaches
counts as much as any other. --revision a0 compares A0's expressions, which a
B0 netlist must fail.

  scripts/b0_next_state.py NETLIST [--revision b0|a0] [--seed N] [--patterns N]
"""

import argparse
import glob
import gzip
import random
import re
import sys

LIB_GLOB = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^()]*\}|[^()]*?)\s*\)")
ALIAS = re.compile(r"assign\s+(\\?\S+)\s*=\s*(\\?\S+)\s*;")


def read_functions(paths):
    """Output pin functions of each combinational cell; sequential cells marked"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating" in body:
                functions[match.group(1)] = None
                continue
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    if not functions:
        sys.exit(f"b0_next_state: FAIL, no cells read from {LIB_GLOB}")
    return functions


def parse_function(text, full):
    """A Liberty function as a callable on a dict of bit-parallel integers"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|[01]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise ValueError(f"unparsed function: {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda env: full ^ operand(env)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            return inner
        if token == "0":
            return lambda env: 0
        if token == "1":
            return lambda env: full
        if not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token} in {text}")
        return lambda env: env[token]

    def conjunction():
        left = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            left = (lambda a, b: lambda env: a(env) & b(env))(left, right)
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            left = (lambda a, b: lambda env: a(env) ^ b(env))(left, right)
        return left

    def disjunction():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = (lambda a, b: lambda env: a(env) | b(env))(left, right)
        return left

    result = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"trailing tokens in {text}")
    return result


class Netlist:
    """A flat netlist whose nets are evaluated on demand"""

    def __init__(self, path, functions, width):
        with open(path) as handle:
            text = handle.read()
        self.full = (1 << width) - 1
        self.width = width
        self.functions = functions
        self.cells = {}
        self.drivers = {}
        self.parsed = {}
        unknown = set()
        for master, name, pins in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    connections[pin] = [item.strip().lstrip("\\").strip() for item in net[1:-1].split(",")]
                else:
                    connections[pin] = net.lstrip("\\").strip()
            self.cells[name] = (master, connections)
            if master not in functions:
                unknown.add(master)
                for pin, net in connections.items():
                    if isinstance(net, list) and pin.startswith("rdata"):
                        for bit in net:
                            self.drivers[bit] = ("free",)
                continue
            pins = functions[master]
            for pin, net in connections.items():
                if isinstance(net, list):
                    continue
                if pins is None:
                    if pin in ("Q", "QN"):
                        self.drivers[net] = ("register", name, pin)
                    elif pin == "GCLK":
                        self.drivers[net] = ("free",)
                elif pin in pins:
                    self.drivers[net] = ("cell", name, pin)
        for target, source in ALIAS.findall(text):
            self.drivers.setdefault(target.lstrip("\\"), ("alias", source.lstrip("\\")))
        if not self.cells:
            sys.exit(f"b0_next_state: FAIL, no cells in {path}")
        self.unknown = sorted(unknown)
        self.states = {}
        self.free = {}
        self.values = {}

    def random_bits(self):
        return random.getrandbits(self.width)

    def state(self, register):
        if register not in self.cells:
            sys.exit(f"b0_next_state: FAIL, no register {register}")
        if register not in self.states:
            self.states[register] = self.random_bits()
        return self.states[register]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.full
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "free":
            result = self.free.setdefault(net, self.random_bits())
        elif driver[0] == "register":
            bits = self.state(driver[1])
            result = bits if driver[2] == "Q" else self.full ^ bits
        elif driver[0] == "alias":
            result = self.value(driver[1])
        else:
            master, connections = self.cells[driver[1]]
            key = (master, driver[2])
            if key not in self.parsed:
                self.parsed[key] = parse_function(self.functions[master][driver[2]], self.full)
            pins = self.functions[master]
            env = {pin: self.value(source) for pin, source in connections.items()
                   if isinstance(source, str) and pin not in pins}
            result = self.parsed[key](env)
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--revision", choices=("b0", "a0"), default="b0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()
    random.seed(args.seed)

    net = Netlist(args.netlist, read_functions(sorted(glob.glob(LIB_GLOB))), args.patterns)
    full = net.full
    net.free["scan_en"] = 0
    print(f"b0_next_state: {len(net.cells)} cells; not in the libraries, so their outputs are free: "
          f"{' '.join(net.unknown) or 'none'}")

    def register(name):
        for suffix in ("$_DFF_P_", "$_DFFE_PP_"):
            if f"u_match.{name}{suffix}" in net.cells:
                return net.state(f"u_match.{name}{suffix}")
        sys.exit(f"b0_next_state: FAIL, no register u_match.{name}")

    def vector(name, width):
        return [register(f"{name}[{bit}]") for bit in range(width)]

    def equal(left, right):
        result = full
        for a, b in zip(left, right):
            result &= full ^ (a ^ b)
        return result

    def mux(select, one, zero):
        return (select & one) | ((full ^ select) & zero)

    def decode(bits, value):
        result = full
        for index, bit in enumerate(bits):
            result &= bit if (value >> index) & 1 else full ^ bit
        return result

    # The slot word from the RAM's read port, as slot_entry_t packs it
    macro = net.cells.get("u_match.u_ram.u_macro")
    if macro is None or not isinstance(macro[1].get("rdata_out"), list) or len(macro[1]["rdata_out"]) != 64:
        sys.exit("b0_next_state: FAIL, no 64-bit read port on u_match.u_ram.u_macro")
    word = [net.value(macro[1]["rdata_out"][63 - bit]) for bit in range(64)]
    collective, sequence, mask = word[0:16], word[16:32], word[32:48]
    dtype, op = word[48:50], word[50:52]

    bypass = register("s2_bypass")
    tag_equal = mux(bypass, register("s2_bypass_tag_equal"),
                    equal(sequence + collective, vector("s2_sequence", 16) + vector("s2_collective", 16)))
    type_equal = mux(bypass, register("s2_bypass_type_equal"), equal(op + dtype, vector("s2_op", 2) + vector("s2_dtype", 2)))
    bypass_mask = vector("s2_bypass_mask", 16)
    view_mask = [mux(bypass, bypass_mask[bit], mask[bit]) for bit in range(16)]
    view_state = vector("s2_view_state", 2)
    filling = view_state[0] & (full ^ view_state[1])
    slot_held = view_state[0] | view_state[1]
    child = vector("s2_child", 4)
    expected = vector("s2_expected", 16)
    mask_bit = 0
    whole_alloc = full
    whole_combine = full
    for index in range(16):
        select = decode(child, index)
        mask_bit |= select & view_mask[index]
        need = expected[index] & (full ^ select)
        whole_alloc &= full ^ need
        whole_combine &= full ^ (need & (full ^ view_mask[index]))
    final_chunk = mux(filling, whole_combine, whole_alloc)
    not_filling = full ^ filling
    first = register("s2_first")
    last = register("s2_last")
    abort = register("s2_abort")
    held_keep = register("held_keep")
    held_final = register("held_final")
    data = register("s2_data")
    reset_n = net.state("reset_n$_DFF_P_")

    if args.revision == "b0":
        keep = mux(tag_equal, (full ^ slot_held) | ((full ^ mask_bit) & (not_filling | type_equal)), not_filling)
        op_mismatch = first & filling & tag_equal & (full ^ type_equal) & (full ^ mask_bit)
    else:
        keep = not_filling | (tag_equal & type_equal)
        op_mismatch = first & filling & tag_equal & (full ^ type_equal)
    word_keep = mux(first, keep, held_keep)
    word_final = mux(first, final_chunk, held_final)

    def d_input(name):
        for suffix in ("$_DFF_P_", "$_DFFE_PP_"):
            cell = net.cells.get(f"u_match.{name}{suffix}")
            if cell:
                return cell[1]["D"]
        sys.exit(f"b0_next_state: FAIL, no register u_match.{name}")

    checks = [
        ("held_keep", d_input("held_keep"), reset_n & mux(first, keep, held_keep & (full ^ (last | abort)))),
        ("update_valid", d_input("update_valid"), reset_n & (((last | abort) & held_keep) | register("s2_release"))),
        ("claim_release", d_input("claim_release"),
         reset_n & ((first & (full ^ (keep & final_chunk))) | (abort & held_keep & held_final))),
        ("s3_keep", d_input("s3_keep"), reset_n & data & word_keep),
        ("s3_write", d_input("s3_write"), reset_n & data & word_keep & (full ^ word_final)),
        ("s3_complete", d_input("s3_complete"), reset_n & data & word_keep & word_final),
        ("err_op_mismatch", d_input("err_op_mismatch"), reset_n & op_mismatch),
    ]
    if args.revision == "b0":
        # The spare flop holds the error's complement and drives the port from QN
        checks.append(("err_repeated_child (complement)", "b0_repeat_d",
                       full ^ (reset_n & first & slot_held & tag_equal & mask_bit)))
        if "b0_repeat_d" not in net.drivers:
            sys.exit("b0_next_state: FAIL, no net b0_repeat_d: not a B0 netlist")

    failed = 0
    for label, pin_net, expected_bits in checks:
        differ = bin(net.value(pin_net) ^ expected_bits).count("1")
        failed += differ > 0
        print(f"b0_next_state: {label:32s} D net {pin_net:20s} differs in {differ} of {args.patterns} states")
    if failed:
        print(f"b0_next_state: FAIL, {failed} of {len(checks)} next-state functions differ from revision {args.revision}")
        sys.exit(1)
    print(f"b0_next_state: PASS, {len(checks)} next-state functions equal revision {args.revision}'s "
          f"on {args.patterns} random states")


if __name__ == "__main__":
    main()
