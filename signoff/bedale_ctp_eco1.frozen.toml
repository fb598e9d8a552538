# Written by eco/eco1/frozen.py from the ECO's list of swept cells (reports/eco1_removed.txt) and the
# new registers of its correction (delta.json). Do not edit: make eco1-stage compares it with the ECO's run.
[frozen]
start = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the 4 cells that drive nothing once the changed registers take their corrected next state (the old strobe check, with any antenna diodes on its nets), and adds 13 registers (u_config.bcid_offset and u_config.bcid_unlock) as sinks of existing clock leaves of the configuration unit"
except = [
  "u_config.bcid_offset[0]$_DFFE_PN0P_",
  "u_config.bcid_offset[10]$_DFFE_PN0P_",
  "u_config.bcid_offset[11]$_DFFE_PN0P_",
  "u_config.bcid_offset[1]$_DFFE_PN0P_",
  "u_config.bcid_offset[2]$_DFFE_PN0P_",
  "u_config.bcid_offset[3]$_DFFE_PN0P_",
  "u_config.bcid_offset[4]$_DFFE_PN0P_",
  "u_config.bcid_offset[5]$_DFFE_PN0P_",
  "u_config.bcid_offset[6]$_DFFE_PN0P_",
  "u_config.bcid_offset[7]$_DFFE_PN0P_",
  "u_config.bcid_offset[8]$_DFFE_PN0P_",
  "u_config.bcid_offset[9]$_DFFE_PN0P_",
  "u_config.bcid_unlock$_DFF_PN0_",
  "_5486_",
  "_5487_",
  "_5488_",
  "_5499_",
]
