# bedale_ctp_eco1: ECO 1 (the BCID offset) on release 1.1's final routed top
include = ["signoff/bedale_ctp_eco1.limits.toml", "signoff/bedale_ctp_shared.toml"]
design = "eco/eco1/design.json"
patience = 4

# The patched RTL's synthesis, whose cones the ECO put into the routed top
[files]
synth = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/1_2_yosys.v"
odb = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/6_final.odb"
gds = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1/6_final.gds"

# The start is release 1.1's final routed top, rebuilt by make from the frozen
# scripts. Only the cells of the old cones leave, and only the new registers
# join the clock tree.
[frozen]
start = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 sweeps the gates of the old cones, which drive nothing once the changed registers take the new cones (listed by eco/eco1/eco.tcl in reports/eco1_removed.txt), and adds 13 registers (u_config.bcid_offset and u_config.bcid_unlock) as sinks of existing clock leaves"

# Own targets of the ECO, from the synthesized cones: 325 cone cells, 13
# registers and up to 32 inverters at cut points, with repair buffers, tie
# cells and antenna diodes on top; about 300 swept gates with their diodes; no
# start cell moved; start cells resized only in place on touched nets.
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
