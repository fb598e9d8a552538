#!/usr/bin/env python3
"""[frozen] table of ECO 1's sign-off level, from the ECO's list of swept cells
and its new registers (delta.json of eco/eco1/delta.py):
  python3 eco/eco1/frozen.py REMOVED_LIST DELTA_JSON OUT_TOML [--compare]
With --compare it writes nothing and fails when OUT_TOML differs."""

import json
import sys


def table(removed_path, delta_path):
    removed = sorted(line.strip().replace("\\[", "[").replace("\\]", "]")
                     for line in open(removed_path) if line.strip())
    registers = sorted(register["name"] for register in json.load(open(delta_path))["new_registers"])
    if not registers:
        raise SystemExit("FAIL  no new registers in the ECO's lists")
    lines = [
        "# Written by eco/eco1/frozen.py from the ECO's list of swept cells (reports/eco1_removed.txt) and the",
        "# new registers of its correction (delta.json). Do not edit: make eco1-stage compares it with the ECO's run.",
        "[frozen]",
        'start = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.odb"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        f'reason = "ECO 1 removes the {len(removed)} cells that drive nothing once the changed registers take '
        f'their corrected next state (the old strobe check, with any antenna diodes on its nets), and adds '
        f'{len(registers)} registers (u_config.bcid_offset and u_config.bcid_unlock) as sinks of existing clock '
        f'leaves of the configuration unit"',
        "except = [",
    ]
    lines += [f'  "{name}",' for name in registers + removed]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    text = table(sys.argv[1], sys.argv[2])
    if "--compare" in sys.argv[4:]:
        try:
            committed = open(sys.argv[3]).read()
        except OSError:
            committed = ""
        if committed != text:
            print(f"FAIL  {sys.argv[3]} differs from the ECO's run: run eco/eco1/frozen.py without --compare")
            return 1
        print(f"PASS  {sys.argv[3]} lists the ECO's removed cells and new registers")
        return 0
    open(sys.argv[3], "w").write(text)
    print(f"written {sys.argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
