#!/usr/bin/env python3
"""Cones of ECO 1: the registers whose next state differs between the routed
top's netlist and the patched RTL's synthesis, and the synthesized fan-in cones
that replace their logic in the routed database."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 64

# Functional mode, as sign-off compares it
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}


# Liberty: output functions and sequential cells

def read_liberty(path):
    functions = defaultdict(dict)
    inputs = defaultdict(list)
    sequential = set()
    known = set()
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                known.add(cell)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(cell)
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and found.group(1) == "input":
                inputs[cell].append(pin)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return dict(functions), dict(inputs), sequential, known


def compile_function(text):
    """A Liberty function as a Python expression over numpy words"""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^*+()']", text.replace(" ", ""))
    out = []
    for index, token in enumerate(tokens):
        if token == "!":
            out.append("~")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "'":
            raise ValueError(f"postfix negation in {text!r}")
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZERO")
        else:
            out.append(f"v[{token!r}]")
    return compile(" ".join(out), text, "eval")


# Structural Verilog of yosys and OpenROAD

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\])?|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")


def expand(text, widths):
    """The bits of one connection, most significant first"""
    bits = []
    for escaped, name, select, high, low, size, base, digits, symbol in TOKEN.findall(text):
        if symbol:
            continue
        if escaped:
            bits.append(escaped)
        elif size:
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            width = int(size)
            bits.extend(f"const:{(value >> i) & 1}" for i in reversed(range(width)))
        elif select:
            if low:
                step = -1 if int(high) >= int(low) else 1
                bits.extend(f"{name}[{i}]" for i in range(int(high), int(low) + step, step))
            else:
                bits.append(f"{name}[{high}]")
        elif name in widths:
            high_bit, low_bit = widths[name]
            step = -1 if high_bit >= low_bit else 1
            bits.extend(f"{name}[{i}]" for i in range(high_bit, low_bit + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = []
    current = []
    # Escaped names end at white space, so split on semicolons outside them
    for token in re.split(r"(\\\S+\s|;)", body):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    widths = {}
    ports = {}
    cells = {}
    assigns = []
    for statement in statements:
        if not statement:
            continue
        found = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if found:
            kind, _, high, low, names = found.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.strip().lstrip("\\").strip()
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    if high is not None:
                        step = -1 if int(high) >= int(low) else 1
                        for i in range(int(high), int(low) + step, step):
                            ports[f"{name}[{i}]"] = kind
                    else:
                        ports[name] = kind
            continue
        found = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if found:
            assigns.append((found.group(1), found.group(2)))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise SystemExit(f"{path}: unparsed statement: {statement[:200]}")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = net
        cells[name.lstrip("\\").strip()] = (master, pins)
    netlist = {"ports": ports, "cells": {}, "alias": {}}
    for target, source in assigns:
        for left, right in zip(expand(target, widths), expand(source, widths)):
            netlist["alias"][left] = right
    for name, (master, pins) in cells.items():
        netlist["cells"][name] = (master, {pin: expand(net, widths) for pin, net in pins.items()})
    return netlist


class Design:
    """One netlist with its drivers, loads and random-vector signatures"""

    def __init__(self, netlist, library):
        self.functions, self.inputs, self.sequential, self.known = library
        self.ports = netlist["ports"]
        self.cells = netlist["cells"]
        self.alias = netlist["alias"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.functions.get(master, {})
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit = self.net(bit)
                    if pin in outputs or self.is_output(master, pin):
                        self.driver[bit] = (name, pin, len(bits) - 1 - index, len(bits))
                    else:
                        self.loads[bit].append((name, pin))
        self.values = {}

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def is_output(self, master, pin):
        if master in self.functions:
            return pin in self.functions[master]
        # Macros and hardened blocks: pins that are not Liberty inputs of a
        # kit cell; the connection list decides with the inputs given below
        return pin in MACRO_OUTPUTS.get(master, ())

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.sequential:
            return "register"
        if master in self.functions:
            return "logic"
        if master in self.known:
            return "physical"
        return "macro"

    def leaf_key(self, bit):
        """The name under which a start point is known in both netlists"""
        bit = self.net(bit)
        if bit.startswith("const:"):
            return bit
        if bit in self.ports and self.ports[bit] == "input":
            return f"port:{bit}"
        if bit not in self.driver:
            return f"undriven:{bit}"
        name, pin, index, width = self.driver[bit]
        if self.kind(name) == "logic":
            return None
        return f"{name}/{pin}" if width == 1 else f"{name}/{pin}[{index}]"

    def value(self, bit):
        bit = self.net(bit)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                self.values[top] = leaf_value(key)
                stack.pop()
                continue
            name, pin, _, _ = self.driver[top]
            master, pins = self.cells[name]
            missing = [self.net(pins[p][0]) for p in self.inputs.get(master, []) if p in pins
                       and self.net(pins[p][0]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            words = {p: self.values[self.net(pins[p][0])] for p in self.inputs.get(master, []) if p in pins}
            words.update(ONES=ONES, ZERO=ZERO)
            self.values[top] = eval(compiled(self.functions[master][pin]), {"__builtins__": {}},
                                    {"v": words, "ONES": ONES, "ZERO": ZERO})
            stack.pop()
        return self.values[bit]

    def next_state(self, name):
        """Next state of a register in functional mode, and its reset pin"""
        master, pins = self.cells[name]
        q = leaf_value(f"{name}/Q")
        if "D" not in pins:
            data = self.value(pins["GATE"][0])
        else:
            data = self.value(pins["D"][0])
        if "DE" in pins:
            enable = self.value(pins["DE"][0])
            data = (enable & data) | (~enable & q)
        reset = None
        for pin in ("RESET_B", "SET_B"):
            if pin in pins:
                reset = (pin, self.value(pins[pin][0]))
        clock = self.value(pins["CLK"][0]) if "CLK" in pins else None
        return data, reset, clock

    def cone(self, bits, cuts=None, reached=None):
        """Logic cells behind the given bits, up to registers, macros, ports
        and the nets in cuts"""
        found = {}
        stack = [self.net(bit) for bit in bits]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.leaf_key(bit) is not None:
                continue
            if reached is not None:
                reached.append(bit)
            if cuts and bit in cuts:
                continue
            name = self.driver[bit][0]
            if name in found:
                continue
            found[name] = True
            master, pins = self.cells[name]
            for pin in self.inputs.get(master, []):
                if pin in pins:
                    stack.append(self.net(pins[pin][0]))
        return list(found)


MACRO_OUTPUTS = {}


def read_macro_outputs(path):
    """Output pins and buses of the macros and blocks in a Liberty file"""
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                MACRO_OUTPUTS.setdefault(cell, set())
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and found.group(1) == "output":
                MACRO_OUTPUTS[cell].add(pin)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZERO = np.zeros(WORDS, dtype=np.uint64)
_leaves = {}
_compiled = {}


def leaf_value(key):
    if key in _leaves:
        return _leaves[key]
    if key == "const:0":
        value = ZERO
    elif key == "const:1":
        value = ONES
    elif key.startswith("port:") and key[5:] in HELD_PORTS:
        value = ONES if HELD_PORTS[key[5:]] else ZERO
    else:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        value = np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)
    _leaves[key] = value
    return value


def compiled(text):
    if text not in _compiled:
        _compiled[text] = compile_function(text)
    return _compiled[text]


def verilog_expression(text, nets):
    out = []
    for token in re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^*+()]", text.replace(" ", "")):
        out.append({"!": "~", "&": "&", "*": "&", "|": "|", "+": "|", "^": "^", "(": "(", ")": ")",
                    "1": "1'b1", "0": "1'b0"}.get(token) or nets[token])
    return " ".join(out)


class Miter:
    """Both netlists cut at their start points, as combinational modules with
    the same input and output names, for the proof of each endpoint"""

    def __init__(self):
        self.inputs = {}
        self.outputs = {}

    def input(self, key):
        if key.startswith("const:"):
            return "1'b" + key[6:]
        if key.startswith("port:") and key[5:] in HELD_PORTS:
            return "1'b%d" % HELD_PORTS[key[5:]]
        return self.inputs.setdefault(key, f"leaf{len(self.inputs)}")

    def output(self, key):
        return self.outputs.setdefault(key, f"point{len(self.outputs)}")

    def module(self, design, name, prefix, endpoints):
        """endpoints: (key, kind, pins) with kind register or bit"""
        nets = {}

        def net(bit):
            bit = design.net(bit)
            key = design.leaf_key(bit)
            if key is not None:
                return self.input(key)
            return nets.setdefault(bit, f"{prefix}{len(nets)}")

        # equiv_simple proves each point while it takes the others as equal,
        # and a point's output that is only another name of an inner net would
        # make every cone through that net take it as equal too (a changed
        # staging data bit was then proved equal). So each point gets its own
        # copy of the cell that drives it.
        def own(bit):
            bit = design.net(bit)
            if design.leaf_key(bit) is not None:
                return net(bit)
            cell, pin, index, width = design.driver[bit]
            master, pins = design.cells[cell]
            inputs = {name: net(pins[name][0]) for name in design.inputs.get(master, []) if name in pins}
            return "(" + verilog_expression(design.functions[master][pin], inputs) + ")"

        lines = []
        roots = []
        for key, kind, data in endpoints:
            if kind == "register":
                pins = design.cells[data][1]
                roots.extend(pins[pin][0] for pin in ("D", "DE", "GATE", "RESET_B", "SET_B") if pin in pins)
            else:
                roots.append(data)
        for cell in design.cone(roots):
            master, pins = design.cells[cell]
            inputs = {pin: net(pins[pin][0]) for pin in design.inputs.get(master, []) if pin in pins}
            for pin, function in design.functions[master].items():
                if pin in pins:
                    lines.append(f"  assign {net(pins[pin][0])} = {verilog_expression(function, inputs)};")
        for key, kind, data in endpoints:
            if kind == "register":
                pins = design.cells[data][1]
                q = self.input(f"{data}/Q")
                if "D" in pins:
                    value = own(pins["D"][0])
                    if "DE" in pins:
                        enable = own(pins["DE"][0])
                        value = f"({enable} & {value}) | (~{enable} & {q})"
                else:
                    value = own(pins["GATE"][0])
                lines.append(f"  assign {self.output(key + ':next')} = {value};")
                for pin in ("RESET_B", "SET_B"):
                    if pin in pins:
                        lines.append(f"  assign {self.output(key + ':' + pin)} = {own(pins[pin][0])};")
            elif kind == "inverted":
                lines.append(f"  assign {self.output(key)} = ~{own(data)};")
            else:
                lines.append(f"  assign {self.output(key)} = {own(data)};")
        wires = [f"  wire {wire};" for wire in nets.values()]
        return name, lines, wires

    def write(self, path, modules):
        with open(path, "w") as stream:
            for name, lines, wires in modules:
                used = [port for port in list(self.inputs.values()) + list(self.outputs.values())]
                stream.write(f"module {name}({', '.join(used)});\n")
                for port in self.inputs.values():
                    stream.write(f"  input {port};\n")
                for port in self.outputs.values():
                    stream.write(f"  output {port};\n")
                stream.write("\n".join(wires + lines) + "\nendmodule\n\n")


def prove(start, synth, endpoints, folder):
    """Keys of the endpoints whose function yosys cannot prove equal"""
    miter = Miter()
    gold = miter.module(start, "start", "gold_net",
                        [(key, "bit" if kind == "inverted" else kind, data[0]) for key, kind, data in endpoints])
    gate = miter.module(synth, "synth", "gate_net", [(key, kind, data[1]) for key, kind, data in endpoints])
    # The start side of an inverted point is compared as it is

    # Outputs that only one side drives are left undriven there, and fail
    path = os.path.join(folder, "miter.v")
    miter.write(path, [gold, gate])
    script = f"read_verilog {path}; equiv_make start synth equiv; hierarchy -top equiv; equiv_simple; equiv_status"
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    with open(os.path.join(folder, "miter.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Found a total of" not in result.stdout and "Found 0 unproven" not in result.stdout:
        if "unproven" not in result.stdout:
            raise SystemExit(f"FAIL  the proof did not run (yosys exit {result.returncode}), see {folder}/miter.log")
    names = {value: key for key, value in miter.outputs.items()}
    unproven = set()
    for line in result.stdout.splitlines():
        found = re.match(r"\s*Unproven \$equiv \S+: \\(point\d+)_gold \\(point\d+)_gate", line)
        if found:
            unproven.add(names[found.group(1)])
    counted = re.search(r"Found a total of (\d+) unproven", result.stdout)
    if counted and int(counted.group(1)) != len(unproven):
        raise SystemExit(f"FAIL  yosys counts {counted.group(1)} unproven points, {len(unproven)} read")
    cells = re.search(r"Found (\d+) \$equiv cells in equiv", result.stdout)
    if not cells or int(cells.group(1)) != len(miter.outputs):
        raise SystemExit(f"FAIL  the proof compared {cells.group(1) if cells else 'no'} points of {len(miter.outputs)}")
    return unproven, len(miter.outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true",
                        help="only prove the two netlists equal, as after the ECO; fails on any difference")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that scan insertion drives, which the RTL leaves open")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty views of the macros and blocks")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for path in args.macro_liberty:
        read_macro_outputs(path)
    start = Design(read_netlist(args.start), library)
    synth = Design(read_netlist(args.synth), library)

    registers = {name for name in synth.cells if synth.kind(name) == "register"}
    start_registers = {name for name in start.cells if start.kind(name) == "register"}
    print(f"registers: {len(registers)} in the synthesized netlist, {len(start_registers)} in the start")

    # Every register, macro input and output port of both, proved one by one
    new = sorted(registers - start_registers)
    removed = sorted(start_registers - registers)
    if removed:
        print(f"FAIL  registers of the start that the synthesis no longer has: {removed}")
        return 1
    points = [(name, "register", (name, name)) for name in sorted(registers & start_registers)]
    for name, (master, pins) in sorted(synth.cells.items()):
        if synth.kind(name) != "macro":
            continue
        if name not in start.cells:
            print(f"FAIL  macro {name} is missing in the start")
            return 1
        start_pins = start.cells[name][1]
        for pin, bits in sorted(pins.items()):
            if pin in MACRO_OUTPUTS.get(master, ()):
                continue
            if pin not in start_pins or len(start_pins[pin]) != len(bits):
                print(f"FAIL  pin {name}/{pin} differs in width or is missing in the start")
                return 1
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                points.append((f"{name}/{label}", "bit", (start_pins[pin][index], bit)))
    for port, direction in sorted(synth.ports.items()):
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            points.append((f"port:{port}", "bit", (port, port)))
    folder = os.path.dirname(os.path.abspath(args.out))
    unproven, compared = prove(start, synth, points, folder)
    print(f"proof: {compared} points compared, {len(unproven)} differ")
    changed = sorted({key.split(":")[0] for key in unproven if key.split(":")[0] in registers})
    endpoints = []
    for key, kind, (start_bit, bit) in points:
        if kind == "bit" and key in unproven:
            if key.startswith("port:"):
                endpoints.append(("port", key[5:], 0, bit))
            else:
                instance, label = key.rsplit("/", 1)
                found = re.match(r"(\w+)\[(\d+)\]$", label)
                pin, index = (found.group(1), int(found.group(2))) if found else (label, 0)
                endpoints.append((instance, pin, index, bit))
    print(f"changed registers: {len(changed)}")
    for name in changed:
        print(f"  changed {name}")
    print(f"new registers: {len(new)}")
    for name in new:
        print(f"  new {name} ({synth.cells[name][0]})")
    print(f"changed macro inputs and output ports: {len(endpoints)}")
    for endpoint in endpoints:
        print(f"  changed {endpoint[0]}/{endpoint[1]}[{endpoint[2]}]")

    if args.check:
        if changed or new or endpoints:
            print(f"FAIL  the netlists differ: {len(changed)} registers, {len(new)} new registers, "
                  f"{len(endpoints)} macro inputs and outputs")
            return 1
        print(f"PASS  the netlists are equal at every register, macro input and output port ({compared} points)")
        return 0

    # A data or enable pin of a changed register keeps its net where that net
    # already has the new function (most enables of the staging registers)
    points = []
    for name in changed:
        pins = synth.cells[name][1]
        start_pins = start.cells[name][1]
        for pin in ("D", "DE", "GATE"):
            if pin in pins and pin in start_pins:
                points.append((f"pin:{name}/{pin}", "bit", (start_pins[pin][0], pins[pin][0])))
    unproven, compared = prove(start, synth, points, folder)
    kept_pins = {key[4:] for key, kind, data in points if key not in unproven}
    print(f"register pins that keep their net: {len(kept_pins)} of {compared}")

    # Cones of the changed and new registers and endpoints
    roots = []
    for name in changed + new:
        pins = synth.cells[name][1]
        roots.extend(pins[pin][0] for pin in ("D", "DE", "GATE") if pin in pins and f"{name}/{pin}" not in kept_pins)
    roots.extend(endpoint[3] for endpoint in endpoints)
    print(f"cone cells up to registers and ports: {len(synth.cone(roots))}")

    # Cut points: nets of the cones whose function some net of the start
    # already has, by random vectors first and then by proof. The cone then
    # stops there and joins that net instead of copying its logic.
    matches = {}
    for bit, (name, pin, index, width) in start.driver.items():
        if start.kind(name) == "physical":
            continue
        signature = start.value(bit).tobytes()
        rank = (len(start.loads[bit]), bit)
        if signature not in matches or rank < matches[signature][0]:
            matches[signature] = (rank, bit)
    rejected = set()
    proven = {}
    for round_number in range(1, 11):
        reached = []
        synth.cone(roots, cuts=set(proven), reached=reached)
        candidates = []
        for bit in reached:
            if bit in proven or bit in rejected:
                continue
            value = synth.value(bit)
            if not value.any() or (~value).sum() == 0 or np.array_equal(value, ONES):
                continue
            found = matches.get(value.tobytes())
            if found:
                candidates.append((bit, found[1], False))
                continue
            # A net that some start net has inverted costs one inverter
            found = matches.get((~value).tobytes())
            if found and not str(start.leaf_key(found[1])).startswith("port:"):
                candidates.append((bit, found[1], True))
        if not candidates:
            break
        points = [(f"cut:{bit}", "inverted" if invert else "bit", (start_bit, bit))
                  for bit, start_bit, invert in candidates]
        unproven, compared = prove(start, synth, points, folder)
        for bit, start_bit, invert in candidates:
            if f"cut:{bit}" in unproven:
                rejected.add(bit)
            else:
                proven[bit] = (start_bit, invert)
        print(f"cut points, round {round_number}: {compared} candidates, {compared - len(unproven)} proved")
    cone = synth.cone(roots, cuts=set(proven))
    used_cuts = sorted(bit for bit in proven if any(
        synth.net(bits[0]) == bit for name in cone for pin, bits in synth.cells[name][1].items()) or bit in
        {synth.net(root) for root in roots})
    print(f"cut points used: {len(used_cuts)}, {sum(proven[bit][1] for bit in used_cuts)} of them through an inverter")
    print(f"cone cells: {len(cone)}")
    masters = defaultdict(int)
    for name in cone:
        masters[synth.cells[name][0]] += 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:5d} {master}")

    def reference(bit):
        bit = synth.net(bit)
        if bit in proven:
            start_bit, invert = proven[bit]
            key = start.leaf_key(start_bit)
            if key is None:
                name, pin, index, width = start.driver[start_bit]
                found = {"instance": name, "pin": pin}
            elif key.startswith("port:"):
                found = {"port": key[5:]}
            else:
                instance, pin = key.rsplit("/", 1)
                found = {"instance": instance, "pin": pin}
            if invert:
                found["invert"] = 1
            return found
        key = synth.leaf_key(bit)
        if key is None:
            return {"net": bit}
        if key.startswith("const:"):
            return {"const": int(key[6:])}
        if key.startswith("port:"):
            return {"port": key[5:]}
        if key.startswith("undriven:"):
            raise SystemExit(f"FAIL  undriven net {bit} in a cone")
        instance, pin = key.rsplit("/", 1)
        if instance in new:
            return {"net": bit}
        return {"instance": instance, "pin": pin}

    cells = []
    for name in sorted(cone):
        master, pins = synth.cells[name]
        connections = {}
        for pin, bits in pins.items():
            if pin in library[0].get(master, {}):
                connections[pin] = {"net": synth.net(bits[0])}
            else:
                connections[pin] = reference(bits[0])
        cells.append({"name": name, "master": master, "pins": connections})

    # A new register takes its clock and reset from an existing one with the
    # same clock and reset, and the nearest of those by name joins it
    def twins(name):
        data, reset, clock = synth.next_state(name)
        found = []
        for other in sorted(start_registers):
            other_data, other_reset, other_clock = start.next_state(other)
            if clock is None or other_clock is None or not np.array_equal(clock, other_clock):
                continue
            if (reset is None) != (other_reset is None):
                continue
            if reset and (reset[0] != other_reset[0] or not np.array_equal(reset[1], other_reset[1])):
                continue
            found.append(other)
        prefix = name.split(".")[0]
        return [other for other in found if other.split(".")[0] == prefix] or found

    new_registers = []
    for name in new:
        master, pins = synth.cells[name]
        connections = {pin: reference(pins[pin][0]) for pin in ("D", "DE") if pin in pins}
        connections["Q"] = {"net": synth.net(pins["Q"][0])}
        matches = twins(name)
        if not matches:
            print(f"FAIL  no register of the start has the clock and reset of {name}")
            return 1
        new_registers.append({"name": name, "master": master, "pins": connections, "twins": matches[:200]})

    changed_pins = []
    for name in changed:
        pins = synth.cells[name][1]
        for pin in ("D", "DE", "GATE"):
            if pin in pins and f"{name}/{pin}" not in kept_pins:
                changed_pins.append({"instance": name, "pin": pin, "source": reference(pins[pin][0])})
    for name, pin, index, bit in endpoints:
        if name == "port":
            changed_pins.append({"port": pin, "source": reference(bit)})
        else:
            width = len(synth.cells[name][1][pin])
            changed_pins.append({"instance": name, "pin": pin if width == 1 else f"{pin}[{index}]",
                                 "source": reference(bit)})

    with open(args.out, "w") as stream:
        json.dump({"changed_registers": changed, "new_registers": new_registers, "changed_pins": changed_pins,
                   "cells": cells}, stream, indent=1)
    print(f"written {args.out}")

    # The same for the ECO's Tcl, as lists: a reference is a kind (net,
    # instance, port or const) and its arguments
    def tcl(value):
        return "{" + str(value) + "}"

    def tcl_reference(source):
        if "net" in source:
            return f"{{net {tcl(source['net'])}}}"
        if "instance" in source and "invert" in source:
            return f"{{invert {tcl(source['instance'])} {tcl(source['pin'])}}}"
        if "instance" in source:
            return f"{{instance {tcl(source['instance'])} {tcl(source['pin'])}}}"
        if "port" in source:
            return f"{{port {tcl(source['port'])}}}"
        return f"{{const {source['const']}}}"

    tcl_path = os.path.splitext(args.out)[0] + ".tcl"
    with open(tcl_path, "w") as stream:
        stream.write(f"# Written by eco/eco1/cones.py from {args.synth}\n")
        stream.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join(f"{tcl(pin)} {tcl_reference(source)}" for pin, source in cell["pins"].items())
            stream.write(f"  {{{tcl(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        stream.write("}\nset eco_registers {\n")
        for register in new_registers:
            pins = " ".join(f"{tcl(pin)} {tcl_reference(source)}" for pin, source in register["pins"].items())
            twins = " ".join(tcl(name) for name in register["twins"])
            stream.write(f"  {{{tcl(register['name'])} {register['master']} {{{pins}}} {{{twins}}}}}\n")
        stream.write("}\nset eco_changed_pins {\n")
        for changed_pin in changed_pins:
            if "port" in changed_pin:
                stream.write(f"  {{port {tcl(changed_pin['port'])} {tcl_reference(changed_pin['source'])}}}\n")
            else:
                stream.write(f"  {{{tcl(changed_pin['instance'])} {tcl(changed_pin['pin'])} "
                             f"{tcl_reference(changed_pin['source'])}}}\n")
        stream.write("}\n")
    print(f"written {tcl_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
