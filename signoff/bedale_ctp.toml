# bedale_ctp: the top level with the hardened partitions and the eight SRAMs
include = ["signoff/bedale_ctp.limits.toml", "signoff/bedale_ctp_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/base/1_2_yosys.v"
odb = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.odb"
gds = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.gds"
