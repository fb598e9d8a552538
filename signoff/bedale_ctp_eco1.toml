# bedale_ctp_eco1: ECO 1 (the BCID offset) on release 1.1.1's final routed top
# The [frozen] table compares the result with release 1.1.1's final routed top:
# ports, pins, pin order, outline, placement and clock tree, except the swept
# cells and the new registers. eco/eco1/frozen.py writes it from the ECO's run.
include = ["signoff/bedale_ctp_eco1.limits.toml", "signoff/bedale_ctp_shared.toml", "signoff/bedale_ctp_eco1.frozen.toml"]
design = "eco/eco1/design.json"
patience = 4

# The patched RTL's synthesis, which the ECO's correction of the routed top is
# proved equal to
[files]
synth = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/1_2_yosys.v"
odb = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/6_final.odb"
gds = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/6_final.gds"

# Own targets of the ECO, set for its first form, the synthesized cones (325
# cone cells, 13 registers and up to 32 inverters at cut points, with repair
# buffers, tie cells and antenna diodes on top; about 300 swept gates with
# their diodes); no start cell moved; start cells resized only in place on
# touched nets. The correction that replaced the cones (225 cells, 13
# registers, 4 removed gates) is judged against the same bounds.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 2000
