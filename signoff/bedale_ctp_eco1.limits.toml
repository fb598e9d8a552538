# Bedale-CTP top level after ECO 1: the specification's limits, the same as the top's.
kind = "block"
kit = "sky130hd"

# Ceiling on the top's own synthesized cells (partitions are hardened blocks).
cells = 12000

[limits]
# The 3% static drop per rail is shared: 2% here, 1% in ctp_partition.
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# West: trigger inputs, orbit strobe and crossing strobe
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# East: link words and busy inputs, 65% of the core period
[[timing.port]]
name = "link_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# North: configuration packets and responses
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# South: log readout on clk_ro
[[timing.port]]
name = "log_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# Throughput: every partition decides every crossing (two core cycles).
[[goal]]
figure = "bench_decision_interval_cycles"
max = 2

# Outline fixed at RTL freeze: 45% starting utilization counting the SRAMs and
# the partition blocks at their outline, 1.5:1 (die 3095.80 x 2064.48 um).
[[goal]]
figure = "die_area_um2"
max = 6400000
