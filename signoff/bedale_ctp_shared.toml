# Modes, macros, crossings, ports and supply feed points of the top, shared by
# bedale_ctp and its ECO levels

[[mode]]
name = "func"
sdc = ["constraints/bedale_ctp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bedale_ctp.shift.sdc"]

# Macros
# The SRAM views are run-time copies made by flow/common/sram_views.sh: the LEF
# with a gate area on every input pin, the Liberty without the 0.04 ns slew limit.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/common/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/flow/common/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/common/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/common/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "ctp_partition"
lef = "build/flow/ctp_partition/results/sky130hd/ctp_partition/base/ctp_partition.lef"
gds = "build/flow/ctp_partition/results/sky130hd/ctp_partition/base/6_final.gds"
lib = { slow = "build/flow/ctp_partition/results/sky130hd/ctp_partition/base/ctp_partition_slow.lib", typical = "build/flow/ctp_partition/results/sky130hd/ctp_partition/base/ctp_partition_typ.lib", fast = "build/flow/ctp_partition/results/sky130hd/ctp_partition/base/ctp_partition_fast.lib" }

# The SRAM Liberty asks 0.04 ns at the address and write-mask pins, which no
# cell meets. The SDC holds them to the design's 0.75 ns instead.
[[timing.macro_pin]]
name = [
  "u_bunch_group.g_bank[*].u_sram.u_macro/addr0[*]",
  "u_bunch_group.g_bank[*].u_sram.u_macro/addr1[*]",
  "u_bunch_group.g_bank[*].u_sram.u_macro/wmask0[*]",
  "u_log.g_bank[*].u_sram.u_macro/addr0[*]",
  "u_log.g_bank[*].u_sram.u_macro/addr1[*]",
  "u_log.g_bank[*].u_sram.u_macro/wmask0[*]",
]
reason = "the SRAM views ask 0.04 ns of slew at these pins, which no standard cell can drive; the SDC sets 0.75 ns"

# Crossings between clk_core and clk_ro, all in the log FIFO, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_log_fifo.read_gray", "u_log_fifo.read_pointer[2]", "u_log_fifo.write_gray", "u_log_fifo.write_pointer[2]"]
reason = "Gray-coded FIFO pointers, each bit through four flops of the other clock (ctp_sync), two more than the resets'; synthesis merges the Gray pointer's top bit with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_log_fifo.entry"]
to = ["u_log_fifo.words"]
reason = "FIFO records, written one entry ahead and held until the synchronized write pointer shows them to the read side"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_core_reset.second", "u_clocks.u_ro_reset.second"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer, which blocks the FIFO there before the pointers clear"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_core_reset.first", "u_clocks.u_core_reset.second"]
reason = "core reset pin, asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ro_n"]
to = ["u_clocks.u_ro_reset.first", "u_clocks.u_ro_reset.second"]
reason = "readout reset pin, asserted asynchronously and released through a two-flop reset synchronizer"

# Ports
# The locked entries give the interfaces' budgets. The clocks, resets and test
# ports get the same driver and load, and the scan ports a budget in each mode.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Supply feed points at the met5 strap ends on the west and east die edges,
# where the chip's grid continues the straps. The list is written by
# flow/bedale_ctp/power_sources.tcl (make -C flow/bedale_ctp power_sources).
[power]
sources.VDD = [
  ["met5", 0.500, 38.080],
  ["met5", 0.500, 65.280],
  ["met5", 0.500, 92.480],
  ["met5", 0.500, 119.680],
  ["met5", 0.500, 146.880],
  ["met5", 0.500, 174.080],
  ["met5", 0.500, 201.280],
  ["met5", 0.500, 228.480],
  ["met5", 0.500, 255.680],
  ["met5", 0.500, 282.880],
  ["met5", 0.500, 310.080],
  ["met5", 0.500, 337.280],
  ["met5", 0.500, 364.480],
  ["met5", 0.500, 391.680],
  ["met5", 0.500, 418.880],
  ["met5", 0.500, 446.080],
  ["met5", 0.500, 473.280],
  ["met5", 0.500, 500.480],
  ["met5", 0.500, 527.680],
  ["met5", 0.500, 554.880],
  ["met5", 0.500, 582.080],
  ["met5", 0.500, 609.280],
  ["met5", 0.500, 636.480],
  ["met5", 0.500, 663.680],
  ["met5", 0.500, 690.880],
  ["met5", 0.500, 718.080],
  ["met5", 0.500, 745.280],
  ["met5", 0.500, 772.480],
  ["met5", 0.500, 799.680],
  ["met5", 0.500, 826.880],
  ["met5", 0.500, 854.080],
  ["met5", 0.500, 881.280],
  ["met5", 0.500, 908.480],
  ["met5", 0.500, 935.680],
  ["met5", 0.500, 962.880],
  ["met5", 0.500, 990.080],
  ["met5", 0.500, 1017.280],
  ["met5", 0.500, 1044.480],
  ["met5", 0.500, 1071.680],
  ["met5", 0.500, 1098.880],
  ["met5", 0.500, 1126.080],
  ["met5", 0.500, 1153.280],
  ["met5", 0.500, 1180.480],
  ["met5", 0.500, 1207.680],
  ["met5", 0.500, 1234.880],
  ["met5", 0.500, 1262.080],
  ["met5", 0.500, 1289.280],
  ["met5", 0.500, 1316.480],
  ["met5", 0.500, 1343.680],
  ["met5", 0.500, 1370.880],
  ["met5", 0.500, 1398.080],
  ["met5", 0.500, 1425.280],
  ["met5", 0.500, 1452.480],
  ["met5", 0.500, 1479.680],
  ["met5", 0.500, 1506.880],
  ["met5", 0.500, 1534.080],
  ["met5", 0.500, 1561.280],
  ["met5", 0.500, 1588.480],
  ["met5", 0.500, 1615.680],
  ["met5", 0.500, 1642.880],
  ["met5", 0.500, 1670.080],
  ["met5", 0.500, 1697.280],
  ["met5", 0.500, 1724.480],
  ["met5", 0.500, 1751.680],
  ["met5", 0.500, 1778.880],
  ["met5", 0.500, 1806.080],
  ["met5", 0.500, 1833.280],
  ["met5", 0.500, 1860.480],
  ["met5", 0.500, 1887.680],
  ["met5", 0.500, 1914.880],
  ["met5", 0.500, 1942.080],
  ["met5", 0.500, 1969.280],
  ["met5", 0.500, 1996.480],
  ["met5", 0.500, 2023.680],
  ["met5", 0.500, 2050.880],
  ["met5", 3095.300, 38.080],
  ["met5", 3095.300, 65.280],
  ["met5", 3095.300, 92.480],
  ["met5", 3095.300, 119.680],
  ["met5", 3095.300, 146.880],
  ["met5", 3095.300, 174.080],
  ["met5", 3095.300, 201.280],
  ["met5", 3095.300, 228.480],
  ["met5", 3095.300, 255.680],
  ["met5", 3095.300, 282.880],
  ["met5", 3095.300, 310.080],
  ["met5", 3095.300, 337.280],
  ["met5", 3095.300, 364.480],
  ["met5", 3095.300, 391.680],
  ["met5", 3095.300, 418.880],
  ["met5", 3095.300, 446.080],
  ["met5", 3095.300, 473.280],
  ["met5", 3095.300, 500.480],
  ["met5", 3095.300, 527.680],
  ["met5", 3095.300, 554.880],
  ["met5", 3095.300, 582.080],
  ["met5", 3095.300, 609.280],
  ["met5", 3095.300, 636.480],
  ["met5", 3095.300, 663.680],
  ["met5", 3095.300, 690.880],
  ["met5", 3095.300, 718.080],
  ["met5", 3095.300, 745.280],
  ["met5", 3095.300, 772.480],
  ["met5", 3095.300, 799.680],
  ["met5", 3095.300, 826.880],
  ["met5", 3095.300, 854.080],
  ["met5", 3095.300, 881.280],
  ["met5", 3095.300, 908.480],
  ["met5", 3095.300, 935.680],
  ["met5", 3095.300, 962.880],
  ["met5", 3095.300, 990.080],
  ["met5", 3095.300, 1017.280],
  ["met5", 3095.300, 1044.480],
  ["met5", 3095.300, 1071.680],
  ["met5", 3095.300, 1098.880],
  ["met5", 3095.300, 1126.080],
  ["met5", 3095.300, 1153.280],
  ["met5", 3095.300, 1180.480],
  ["met5", 3095.300, 1207.680],
  ["met5", 3095.300, 1234.880],
  ["met5", 3095.300, 1262.080],
  ["met5", 3095.300, 1289.280],
  ["met5", 3095.300, 1316.480],
  ["met5", 3095.300, 1343.680],
  ["met5", 3095.300, 1370.880],
  ["met5", 3095.300, 1398.080],
  ["met5", 3095.300, 1425.280],
  ["met5", 3095.300, 1452.480],
  ["met5", 3095.300, 1479.680],
  ["met5", 3095.300, 1506.880],
  ["met5", 3095.300, 1534.080],
  ["met5", 3095.300, 1561.280],
  ["met5", 3095.300, 1588.480],
  ["met5", 3095.300, 1615.680],
  ["met5", 3095.300, 1642.880],
  ["met5", 3095.300, 1670.080],
  ["met5", 3095.300, 1697.280],
  ["met5", 3095.300, 1724.480],
  ["met5", 3095.300, 1751.680],
  ["met5", 3095.300, 1778.880],
  ["met5", 3095.300, 1806.080],
  ["met5", 3095.300, 1833.280],
  ["met5", 3095.300, 1860.480],
  ["met5", 3095.300, 1887.680],
  ["met5", 3095.300, 1914.880],
  ["met5", 3095.300, 1942.080],
  ["met5", 3095.300, 1969.280],
  ["met5", 3095.300, 1996.480],
  ["met5", 3095.300, 2023.680],
  ["met5", 3095.300, 2050.880]
]
sources.VSS = [
  ["met5", 0.500, 24.480],
  ["met5", 0.500, 51.680],
  ["met5", 0.500, 78.880],
  ["met5", 0.500, 106.080],
  ["met5", 0.500, 133.280],
  ["met5", 0.500, 160.480],
  ["met5", 0.500, 187.680],
  ["met5", 0.500, 214.880],
  ["met5", 0.500, 242.080],
  ["met5", 0.500, 269.280],
  ["met5", 0.500, 296.480],
  ["met5", 0.500, 323.680],
  ["met5", 0.500, 350.880],
  ["met5", 0.500, 378.080],
  ["met5", 0.500, 405.280],
  ["met5", 0.500, 432.480],
  ["met5", 0.500, 459.680],
  ["met5", 0.500, 486.880],
  ["met5", 0.500, 514.080],
  ["met5", 0.500, 541.280],
  ["met5", 0.500, 568.480],
  ["met5", 0.500, 595.680],
  ["met5", 0.500, 622.880],
  ["met5", 0.500, 650.080],
  ["met5", 0.500, 677.280],
  ["met5", 0.500, 704.480],
  ["met5", 0.500, 731.680],
  ["met5", 0.500, 758.880],
  ["met5", 0.500, 786.080],
  ["met5", 0.500, 813.280],
  ["met5", 0.500, 840.480],
  ["met5", 0.500, 867.680],
  ["met5", 0.500, 894.880],
  ["met5", 0.500, 922.080],
  ["met5", 0.500, 949.280],
  ["met5", 0.500, 976.480],
  ["met5", 0.500, 1003.680],
  ["met5", 0.500, 1030.880],
  ["met5", 0.500, 1058.080],
  ["met5", 0.500, 1085.280],
  ["met5", 0.500, 1112.480],
  ["met5", 0.500, 1139.680],
  ["met5", 0.500, 1166.880],
  ["met5", 0.500, 1194.080],
  ["met5", 0.500, 1221.280],
  ["met5", 0.500, 1248.480],
  ["met5", 0.500, 1275.680],
  ["met5", 0.500, 1302.880],
  ["met5", 0.500, 1330.080],
  ["met5", 0.500, 1357.280],
  ["met5", 0.500, 1384.480],
  ["met5", 0.500, 1411.680],
  ["met5", 0.500, 1438.880],
  ["met5", 0.500, 1466.080],
  ["met5", 0.500, 1493.280],
  ["met5", 0.500, 1520.480],
  ["met5", 0.500, 1547.680],
  ["met5", 0.500, 1574.880],
  ["met5", 0.500, 1602.080],
  ["met5", 0.500, 1629.280],
  ["met5", 0.500, 1656.480],
  ["met5", 0.500, 1683.680],
  ["met5", 0.500, 1710.880],
  ["met5", 0.500, 1738.080],
  ["met5", 0.500, 1765.280],
  ["met5", 0.500, 1792.480],
  ["met5", 0.500, 1819.680],
  ["met5", 0.500, 1846.880],
  ["met5", 0.500, 1874.080],
  ["met5", 0.500, 1901.280],
  ["met5", 0.500, 1928.480],
  ["met5", 0.500, 1955.680],
  ["met5", 0.500, 1982.880],
  ["met5", 0.500, 2010.080],
  ["met5", 0.500, 2037.280],
  ["met5", 3095.300, 24.480],
  ["met5", 3095.300, 51.680],
  ["met5", 3095.300, 78.880],
  ["met5", 3095.300, 106.080],
  ["met5", 3095.300, 133.280],
  ["met5", 3095.300, 160.480],
  ["met5", 3095.300, 187.680],
  ["met5", 3095.300, 214.880],
  ["met5", 3095.300, 242.080],
  ["met5", 3095.300, 269.280],
  ["met5", 3095.300, 296.480],
  ["met5", 3095.300, 323.680],
  ["met5", 3095.300, 350.880],
  ["met5", 3095.300, 378.080],
  ["met5", 3095.300, 405.280],
  ["met5", 3095.300, 432.480],
  ["met5", 3095.300, 459.680],
  ["met5", 3095.300, 486.880],
  ["met5", 3095.300, 514.080],
  ["met5", 3095.300, 541.280],
  ["met5", 3095.300, 568.480],
  ["met5", 3095.300, 595.680],
  ["met5", 3095.300, 622.880],
  ["met5", 3095.300, 650.080],
  ["met5", 3095.300, 677.280],
  ["met5", 3095.300, 704.480],
  ["met5", 3095.300, 731.680],
  ["met5", 3095.300, 758.880],
  ["met5", 3095.300, 786.080],
  ["met5", 3095.300, 813.280],
  ["met5", 3095.300, 840.480],
  ["met5", 3095.300, 867.680],
  ["met5", 3095.300, 894.880],
  ["met5", 3095.300, 922.080],
  ["met5", 3095.300, 949.280],
  ["met5", 3095.300, 976.480],
  ["met5", 3095.300, 1003.680],
  ["met5", 3095.300, 1030.880],
  ["met5", 3095.300, 1058.080],
  ["met5", 3095.300, 1085.280],
  ["met5", 3095.300, 1112.480],
  ["met5", 3095.300, 1139.680],
  ["met5", 3095.300, 1166.880],
  ["met5", 3095.300, 1194.080],
  ["met5", 3095.300, 1221.280],
  ["met5", 3095.300, 1248.480],
  ["met5", 3095.300, 1275.680],
  ["met5", 3095.300, 1302.880],
  ["met5", 3095.300, 1330.080],
  ["met5", 3095.300, 1357.280],
  ["met5", 3095.300, 1384.480],
  ["met5", 3095.300, 1411.680],
  ["met5", 3095.300, 1438.880],
  ["met5", 3095.300, 1466.080],
  ["met5", 3095.300, 1493.280],
  ["met5", 3095.300, 1520.480],
  ["met5", 3095.300, 1547.680],
  ["met5", 3095.300, 1574.880],
  ["met5", 3095.300, 1602.080],
  ["met5", 3095.300, 1629.280],
  ["met5", 3095.300, 1656.480],
  ["met5", 3095.300, 1683.680],
  ["met5", 3095.300, 1710.880],
  ["met5", 3095.300, 1738.080],
  ["met5", 3095.300, 1765.280],
  ["met5", 3095.300, 1792.480],
  ["met5", 3095.300, 1819.680],
  ["met5", 3095.300, 1846.880],
  ["met5", 3095.300, 1874.080],
  ["met5", 3095.300, 1901.280],
  ["met5", 3095.300, 1928.480],
  ["met5", 3095.300, 1955.680],
  ["met5", 3095.300, 1982.880],
  ["met5", 3095.300, 2010.080],
  ["met5", 3095.300, 2037.280]
]
