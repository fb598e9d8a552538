#!/usr/bin/env python3
"""ECO 1 as a correction of release 1.1.1's routed netlist.

eco/eco1/delta.v gives each changed register its new next state from its old
one, from nets of the routed top and from the new registers; eco/eco1/delta.json
names the nets and pins that its ports are. This script maps the module to
cells with yosys and writes the ECO's lists in the form that eco/eco1/eco.tcl
reads (the form of cones.py's Tcl, with takeovers), and a JSON copy with the new
registers for eco/eco1/frozen.py. The ECO proves the edited netlist equal to
the patched RTL's synthesis (cones.py --check) before it places anything, so a
wrong line here stops the ECO, not sign-off.

  python3 eco/eco1/delta.py --delta eco/eco1/delta.v --map eco/eco1/delta.json \\
      --start START.v --synth SYNTH.v --liberty TT.lib [--macro-liberty ...] --out DIR/delta.json
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# Cells that the platform keeps out of synthesis, and the tie cell, which the
# ECO places itself for constants
DONT_USE = ["*probe*", "*lpflow*", "*conb*"]


def substitute(text, bit):
    return re.sub(r"\{k([+-]\d+)?\}", lambda m: str(bit + int(m.group(1) or 0)), text)


def expand(entries):
    for entry in entries:
        if "bits" in entry:
            low, high = entry["bits"]
            for bit in range(low, high + 1):
                yield {key: substitute(value, bit) if isinstance(value, str) else value
                       for key, value in entry.items() if key != "bits"}
        else:
            yield entry


def port_bit(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--delta", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL (new registers)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = cones.read_liberty(args.liberty)
    for path in args.macro_liberty:
        cones.read_macro_outputs(path)
    start = cones.Design(cones.read_netlist(args.start), library)
    synth = cones.Design(cones.read_netlist(args.synth), library)
    mapping = json.load(open(args.map))

    def resolve(ref):
        kind, _, value = ref.partition(":")
        if kind == "net":
            bit = start.net(value)
            if bit in start.ports and start.ports[bit] == "input":
                return {"port": bit}
            if bit not in start.driver:
                raise SystemExit(f"FAIL  no driver of net {value} in the start")
            name, pin, index, width = start.driver[bit]
            if width != 1:
                raise SystemExit(f"FAIL  net {value} is one bit of the bus pin {name}/{pin}")
            return {"instance": name, "pin": pin}
        if kind == "pin":
            name, pin = value.rsplit("/", 1)
            if name not in start.cells or pin not in start.cells[name][1]:
                raise SystemExit(f"FAIL  no pin {value} in the start")
            return {"instance": name, "pin": pin}
        raise SystemExit(f"FAIL  unknown reference {ref}")

    # Input ports: taps, old nets of pins and takeovers, and the new registers
    inputs = {}
    for entry in expand(mapping["taps"]):
        inputs[entry["port"]] = resolve(entry["ref"])
    pins = {}
    for entry in expand(mapping["pins"]):
        instance, pin = entry["pin"].rsplit("/", 1)
        resolve("pin:" + entry["pin"])
        pins[entry["port"]] = (instance, pin)
        if "old" in entry:
            inputs[entry["old"]] = {"instance": instance, "pin": pin}
    takeovers = {}
    for entry in expand(mapping["takeovers"]):
        driver = resolve(f"net:{entry['net']}")
        if "instance" not in driver:
            raise SystemExit(f"FAIL  takeover of a port net {entry['net']}")
        takeovers[entry["port"]] = (driver["instance"], driver["pin"])
        inputs[entry["old"]] = {"instance": driver["instance"], "pin": driver["pin"]}
    registers = {}
    for entry in expand(mapping["registers"]):
        if entry["name"] not in synth.cells:
            raise SystemExit(f"FAIL  new register {entry['name']} is not in the synthesized netlist")
        registers[entry["port"]] = entry
        inputs[entry["port"]] = {"net": f"eco1_q_{len(registers) - 1}"}

    # Mapping to cells
    folder = os.path.dirname(os.path.abspath(args.out))
    mapped = os.path.join(folder, "delta_mapped.json")
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    script = (f"read_liberty -lib {args.liberty}; read_verilog -sv {args.delta}; hierarchy -check -top eco1_delta; "
              f"synth -flatten -top eco1_delta; abc -liberty {args.liberty} {dont_use}; "
              f"opt_clean -purge; stat -liberty {args.liberty}; check -assert; write_json {mapped}")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "delta_yosys.log"), "-p", script],
                         capture_output=True, text=True)
    if run.returncode:
        raise SystemExit(f"FAIL  yosys on {args.delta}:\n{run.stdout}\n{run.stderr}")
    module = json.load(open(mapped))["modules"]["eco1_delta"]

    bit_input = {}
    bit_outputs = defaultdict(list)
    for name, port in module["ports"].items():
        offset = int(port.get("offset", 0))
        for index, bit in enumerate(port["bits"]):
            label = f"{name}[{index + offset}]" if len(port["bits"]) > 1 or offset else name
            if port["direction"] == "input":
                if label not in inputs:
                    raise SystemExit(f"FAIL  input {label} of the delta has no net in {args.map}")
                bit_input[bit] = inputs[label]
            else:
                bit_outputs[bit].append(label)
    driven = {}
    for cell in module["cells"].values():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driven[bit] = True
    for bit, labels in bit_outputs.items():
        if bit not in driven:
            raise SystemExit(f"FAIL  output {labels} is not driven by a cell of its own (a wire or constant)")

    def reference(bit):
        if bit in ("0", "1"):
            return {"const": int(bit)}
        if bit in bit_input:
            return bit_input[bit]
        for label in bit_outputs.get(bit, []):
            if label in takeovers:
                instance, pin = takeovers[label]
                return {"taken": instance, "pin": pin}
        return {"net": f"eco1_delta_{bit}"}

    cells = []
    masters = defaultdict(int)
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        if cell["type"].startswith("$"):
            raise SystemExit(f"FAIL  unmapped cell {name} ({cell['type']})")
        connections = {}
        for pin, bits in cell["connections"].items():
            connections[pin] = reference(bits[0])
        cells.append({"name": f"delta_{index}", "master": cell["type"], "pins": connections})
        masters[cell["type"]] += 1

    changed_pins = []
    register_d = {}
    for bit, labels in sorted(bit_outputs.items(), key=lambda item: item[1]):
        source = reference(bit)
        for label in labels:
            if label in pins:
                instance, pin = pins[label]
                changed_pins.append({"instance": instance, "pin": pin, "source": source})
            elif label in takeovers:
                pass
            else:
                register_d[label] = source
    taken = [{"instance": takeovers[label][0], "pin": takeovers[label][1]} for label in sorted(takeovers)]

    # New registers: the synthesized master, and the start registers with the
    # same clock and reset function, whose clock leaves they may join
    start_registers = sorted(name for name in start.cells if start.kind(name) == "register")

    def twins(name):
        data, reset, clock = synth.next_state(name)
        found = []
        for other in start_registers:
            other_data, other_reset, other_clock = start.next_state(other)
            if clock is None or other_clock is None or not cones.np.array_equal(clock, other_clock):
                continue
            if (reset is None) != (other_reset is None):
                continue
            if reset and (reset[0] != other_reset[0] or not cones.np.array_equal(reset[1], other_reset[1])):
                continue
            found.append(other)
        prefix = name.split(".")[0]
        return [other for other in found if other.split(".")[0] == prefix] or found

    new_registers = []
    for port, entry in registers.items():
        name = entry["name"]
        if entry["d"] not in register_d:
            raise SystemExit(f"FAIL  no logic drives {entry['d']}, the D of {name}")
        matches = twins(name)
        if not matches:
            raise SystemExit(f"FAIL  no register of the start has the clock and reset of {name}")
        new_registers.append({"name": name, "master": synth.cells[name][0],
                              "pins": {"D": register_d[entry["d"]], "Q": inputs[port]}, "twins": matches[:200]})

    print(f"delta cells: {len(cells)}")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:5d} {master}")
    print(f"register pins moved: {len(changed_pins)}, nets taken over: {len(taken)}, new registers: {len(new_registers)}")
    tapped = sorted({f"{source['instance']}/{source['pin']}" for source in bit_input.values() if "instance" in source})
    print(f"nets of the routed top read: {len(tapped)}")

    with open(args.out, "w") as stream:
        json.dump({"new_registers": new_registers, "changed_pins": changed_pins, "takeovers": taken,
                   "cells": cells}, stream, indent=1)

    def tcl(value):
        return "{" + str(value) + "}"

    def tcl_reference(source):
        if "net" in source:
            return f"{{net {tcl(source['net'])}}}"
        if "taken" in source:
            return f"{{taken {tcl(source['taken'])} {tcl(source['pin'])}}}"
        if "instance" in source:
            return f"{{instance {tcl(source['instance'])} {tcl(source['pin'])}}}"
        if "port" in source:
            return f"{{port {tcl(source['port'])}}}"
        return f"{{const {source['const']}}}"

    tcl_path = os.path.splitext(args.out)[0] + ".tcl"
    with open(tcl_path, "w") as stream:
        stream.write(f"# Written by eco/eco1/delta.py from {args.delta} and {args.map}\n")
        stream.write("set eco_takeovers {\n")
        for item in taken:
            stream.write(f"  {{{tcl(item['instance'])} {tcl(item['pin'])}}}\n")
        stream.write("}\nset eco_cells {\n")
        for cell in cells:
            pin_list = " ".join(f"{tcl(pin)} {tcl_reference(source)}" for pin, source in cell["pins"].items())
            stream.write(f"  {{{tcl(cell['name'])} {cell['master']} {{{pin_list}}}}}\n")
        stream.write("}\nset eco_registers {\n")
        for register in new_registers:
            pin_list = " ".join(f"{tcl(pin)} {tcl_reference(source)}" for pin, source in register["pins"].items())
            twin_list = " ".join(tcl(name) for name in register["twins"])
            stream.write(f"  {{{tcl(register['name'])} {register['master']} {{{pin_list}}} {{{twin_list}}}}}\n")
        stream.write("}\nset eco_changed_pins {\n")
        for changed_pin in changed_pins:
            stream.write(f"  {{{tcl(changed_pin['instance'])} {tcl(changed_pin['pin'])} "
                         f"{tcl_reference(changed_pin['source'])}}}\n")
        stream.write("}\n")
    print(f"written {args.out} and {tcl_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
