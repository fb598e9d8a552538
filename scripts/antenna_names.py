# Names of the nets that the GDS antenna check's violations lie on
#   openroad -no_init -python -exit scripts/antenna_names.py, with ANTENNA_DB
#   (the final database of the GDS that scripts/antenna_gds.drc checked) and
#   ANTENNA_REPORT (its report) in the environment
#
# For each VIOLATION or NEAR line, the database's nets whose wires on the violating
# layer overlap one of the line's probe boxes (pieces of its largest shapes;
# shapes of two nets on one layer never overlap), with their input pins (the gates
# that the component may charge). A component that lies wholly inside a macro
# or a partition touches no wire of this database and is named as such.
# Prints one NAMED line per violation and fails on a line that it can't read.

import os
import re
import sys

from openroad import Design, Tech
import odb

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ANTENNA_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

violations = []
with open(os.environ["ANTENNA_REPORT"]) as report:
    for line in report:
        if line.startswith(("CHECKED ", "SUPPLY ", "BLOCKS ")):
            continue
        fields = line.split()
        if len(fields) != 13 or fields[0] not in ("VIOLATION", "NEAR"):
            sys.exit(f"antenna_names.py: unreadable report line: {line.rstrip()}")
        layer = fields[1]
        probes = [[round(float(value) * dbu) for value in probe.split(",")] for probe in fields[12].split(";")]
        if not probes or any(len(probe) != 4 for probe in probes):
            sys.exit(f"antenna_names.py: unreadable probe boxes: {line.rstrip()}")
        violations.append((" ".join(fields[:12]), layer, probes, []))

if violations:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        hits = set()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                drawn = shape.shape
                if drawn.isVia():
                    via = drawn.getTechVia() or drawn.getVia()
                    layers = {box.getTechLayer().getName() for box in via.getBoxes()}
                else:
                    layers = {drawn.getTechLayer().getName()}
                for index, (_, violation_layer, probes, _) in enumerate(violations):
                    if violation_layer in layers and any(
                            drawn.xMin() < box[2] and drawn.xMax() > box[0] and drawn.yMin() < box[3]
                            and drawn.yMax() > box[1] for box in probes):
                        hits.add(index)
        for index in hits:
            violations[index][3].append(net)

for line, layer, probes, nets in violations:
    if not nets:
        print(f"NAMED {line}: no wire of this database on {layer} there (inside a macro or partition)")
        continue
    names = []
    for net in nets:
        gates = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                       if iterm.isInputSignal())
        names.append(f"net {net.getName()} (inputs: {', '.join(gates) if gates else 'none'})")
    print(f"NAMED {line}: {'; '.join(names)}")
print(f"antenna_names.py: {len(violations)} violations named")
