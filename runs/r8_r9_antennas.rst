r8 and r9: antennas across the partition edge
==============================================

The top's GDS of release 1.1 breaks the technology LEF's antenna rule on met2 at inputs of the partitions, while
``check_antennas`` on the top's database, and sign-off's antenna check with it, pass. The top sees a partition only
through its abstract LEF, which gave each input pin the gate area of its port buffer (0.159 um2) and nothing of the
partition's own wire from the pin to that buffer. That wire is made together with the top's wires on the same layer,
so both charge the same gate. r8 rebuilt the layout in question and checked it flat; r9 is the same build with the
abstract's antenna areas written from what the partition's wires use up (``flow/common/abstract_antenna.py``, commit
0d188eb).

Both runs were made on 28 December in clean build folders under /var/cache, with the partition built once
(``make signoff-partition``, four threads for its flow) and copied to r8's folder, and the top's flow and repair stage
on eight threads. The own GDS antenna check (``scripts/antenna_gds.sh``, KLayout, four threads) ran on each final GDS.

r8: the layout of commit 9e0ed11
--------------------------------

A clone of commit 9e0ed11 (release 1.1's design, flow and constraints) ran ``make top-finish`` and ``make top-eco``
on the partition of this session (``SIGNOFF PASS ctp_partition``, 29 checks, the same setup, hold, cell area and
power as r7). Its repair stage logged what r7's logged: ``0 nets over an antenna rule`` after its first pass and
``no slew, capacitance, hold, antenna or clock group change; the database is kept`` in the third; flat setup +1.624 ns
and hold +0.026 ns at ff in the stage's own timing. The top took 60 minutes.

The own check on its final GDS (``eco/6_final.gds``, 10 minutes)::

    FAIL  antenna bedale_ctp: 4 violations on signal nets (8 components of VDD,VSS left out; largest at 1.329 of
    its limit)
      met2 531.7 400.0 0.1590 84.542 ...: net net13792 (inputs: g_partition[1].u_partition/reg_addr[2], place11143/A)
      met2 434.8 400.0 0.1590 69.139 ...: net net10760 (inputs: g_partition[2].u_partition/trig_in[13],
                                          g_partition[3].u_partition/trig_in[13])
      met2 431.2 400.0 0.1590 68.568 ...: net net10489 (inputs: g_partition[1].u_partition/trig_in[54], place10501/A)
      met2 424.2 400.0 0.1590 67.456 ...: net net10410 (inputs: g_partition[2].u_partition/trig_in[8],
                                          g_partition[3].u_partition/trig_in[8])

(layer, ratio, limit, gate area in um2, met2 side area in um2). The first three are the three nets of the fault as
it was reported on this layout (541, 448 and 447 against 400 for the same nets); the own check's ratios are 1.7% to
3.7% lower than those figures, and it finds a fourth net at 424.2 that the report did not name. The gate is in each
case one port buffer of a partition (``buf_2``, 0.159 um2), and the met2 of the component is the partition's own wire
from its pin to that buffer (42.6 um2 of side area for ``reg_addr[2]``, whose buffer sits 60 um inside the
partition's edge) and the top's wire to the pin. 57 more signal components lie within a tenth of their limit. The
check also left out 8 components of the supply nets (pieces of the grid and of the SRAMs' supply wiring, which no
diffusion joins before a higher layer); ``check_antennas`` leaves supply nets out as well.

On r8's routed top before the repair stage (``base/6_final.gds``), an earlier form of the check with the same limits
found 2 violations on signal nets
(434.8 and 431.2, the same two nets), so the repair stage's reroutes made the other two.

r9: the abstract's antenna areas from the partition's wires
-----------------------------------------------------------

The partition was not rebuilt: only its abstract LEF was written again. ``abstract_antenna.py`` now gives each input
pin the smallest gate that the pin reaches inside the partition (here always the port buffer, 0.159 um2), less the
side area of the partition's wires on the pin's net on met2 and above over 400, less a tenth, and gives an output
its driver's diffusion only where the partition's wires to it stay on the pin's layer and below. On this partition
``reg_addr[2]`` went from 0.159 to 0.0445 um2, most inputs to about 0.12 um2, and ``dec_accept``, whose wire inside
rises to met4, lost its diffusion area (136 input pins with a gate area, 30 outputs with a diffusion area). The top's
flow then ran from synthesis to the final GDS (169 minutes in all, against 60 for r8; placement was the same as r8's).

=========================================  ================================  ================================
step                                       r8 (9e0ed11)                      r9 (0d188eb)
=========================================  ================================  ================================
global route: antenna violations found     811                               855
global route: jumpers, diodes              625 on 555 nets, 1,132            669 on 583 nets, 1,336
detailed route: nets over a rule at end    0 (after 5 rounds)                28 (after 5 rounds)
repair stage, first pass                   0 antenna nets before, 6 slew     28 before, 52 and 24 after two
                                           pins after                        rounds, 27 ``buf_16`` antenna
                                                                             buffers, 2 left, 45 slew pins
repair stage, second pass                  1 antenna net, then 0             9, 8, 11 nets, 13 more antenna
                                                                             buffers, then 0; 0 slew pins
repair stage, third pass                   database kept                     database kept
repair stage, time                         about 25 minutes                  about 100 minutes
diodes, antenna buffers in the final top   1,668, 0                          2,361, 40
=========================================  ================================  ================================

Of the 40 antenna buffers, 27 stand in front of partition inputs and 13 in front of top buffers; each takes the
top's long wire on its own input gate and drives the pin over a short wire. The repair stage's third pass logged
``no slew, capacitance, hold, antenna or clock group change; the database is kept``.

Sign-off of r9, each level in a run of its own (eight jobs)::

    SIGNOFF PASS ctp_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bedale_ctp: 31 passed; not applicable: frozen, rebuilt, faults

The top's run took 25 minutes; its antenna check passed (``check_antennas`` on the top's database, which now reads
the new abstract). Its figures against r7's (release 1.1): setup +1.648 ns (r7 +1.667), hold +0.033 ns at ff
(+0.027), cell area 180,046 um2 (176,731, +1.9%), power 97.45 mW (97.42). The record check compared them with
``runs/signoff.csv`` (r7's figures) and passed; the file was not written again, since r9 is not a release run.

The own GDS antenna check on r9's final GDS (13 minutes)::

    PASS  antenna bedale_ctp: no violation on signal nets on li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5
    (8 components of VDD,VSS left out; 44 components within a tenth of their limit, the largest at 0.998 of it)

The largest ratios are top nets alone on met1 and met2, where the check and ``check_antennas`` agree: for
``net12801``, 397.9 here and 397.87 in ``check_antennas -verbose`` on the database. Four lines are components of a
partition's own wiring at up to 0.990 of the limit, with the same figures in r8, which the partition's own check
passes; they are the same in each copy of the partition. On the partition's GDS alone the check passes, with those four lines within a tenth.

This record first said that no component reaching into a partition from the top is among the 44. That was wrong, and
was not measured: the check's lines did not then say which gates a component charges, and a net that joins a
partition pin does not show whether its component on the listed layer reaches the partition's gate. The check now gives each component's gate area inside an SRAM or a
partition apart (the field block_gate_um2 of its report), and run on r9's final GDS again (16 minutes, the same 44 lines) it finds one
component with top wires that charges a gate inside a partition within a tenth of its limit: ``net11707`` on met3,
366.7 against 400 (0.917), whose gate area of 0.4065 um2 is the top's ``place11719`` (0.2475) and the port buffer of
``g_partition[1]``'s input ``busy_in[15]`` (0.159). The other top nets that join a partition pin among the 44
(``net12801``, ``net11350``, ``net10610``, ``net10979``, up to 0.995) charge no gate inside it on the listed layer. On r8's final GDS the same check (16 minutes) finds 17 components with
top wires that charge a partition's gate over or within a tenth of their limit: the four violations above and 13
more, from 0.904 to 0.998 of the limit (the record said 14 and 4 before this measurement).

Own checks of r9
----------------

``scripts/own_checks.sh`` on r9's databases (13 minutes): 20 passed, 0 failed. Its first run failed the two clock
steps of the top: the insertion, skew and group lines passed, but the segment lines found no clock path to the latest
top register, ``u_log_fifo.entry[0][59]``, a log FIFO entry whose every path goes to ``clk_ro`` under a maximum delay
that ignores clock latency, so the path from it shows no clock tree. The report now reads such a register's clock path
where a path to it is captured (``scripts/clock_report.tcl``), and the second run passed.

======================================  ======================================================  ======================
check                                   ss_100C_1v60                                            ff_n40C_1v95
======================================  ======================================================  ======================
flat setup, func / shift                +1.594 / +21.761 ns                                     +3.256 / +23.390 ns
flat hold, func / shift                 +0.313 / +0.313 ns                                      +0.033 / +0.033 ns
clk_core insertion, latest sink         3.311 ns (``g_partition[4]``), limit 3.5 ns             1.221 ns
skew outside the groups                 0.532 ns (2.779 to 3.311, mean 3.071),                  0.171 ns
                                        limit 0.6 ns
bg_sram offset (target -1.00 / -0.40)   -1.114 to -0.952 ns                                     -0.420 to -0.362 ns
log_sram offset (target -0.30 / -0.12)  -0.412 to -0.209 ns                                     -0.179 to -0.080 ns
hold buffers                            0.37% flat (2,097 of 564,947 um2)
scan shift                              8 chains, 8,438 flops flat, every scan flop on a chain
======================================  ======================================================  ======================

Against r7, the flat setup at ss moves from +1.615 to +1.594 ns, the hold at ff from +0.027 to +0.033 ns, the latest
sink from 3.325 to 3.311 ns and the skew from 0.530 to 0.532 ns. The routed top drawn from r9's GDS is
``runs/pictures/r9_top_routed.png``.

The own checks on ECO 1's top in r9 (``build/own_eco1``): 19 passed, 1 failed, the flat setup at ss (-0.495 ns, the
path that sign-off names below); the antenna step passed.

ECO 1 on r9's top
-----------------

``make eco1-stage`` put ECO 1 into r9's final top (1,354 s for the ECO script, 25 minutes with the final report
and GDS); its frozen table was unchanged. Its antenna rounds ended at 0 nets, and the own GDS antenna check on its GDS
passed (47 components within a tenth, the largest at 0.998, a top net on met1). Its sign-off::

    SIGNOFF FAIL bedale_ctp_eco1 (not signed off): 29 passed; failed: slack; open: electrical, record

The antenna, drc and lvs checks passed. The electrical check has 29 slew pins at ss (27 on release 1.1's top, trial 26
of *c1*), 15 at tt and 2 at ff, worst 1.817 ns against 0.75 ns, and one output at 382.5 fF against 365.3 fF. Setup
at ss fails on one path, ``u_config.index[0]`` to the new register ``u_config.bcid_offset[9]``, at -0.495 ns
(+0.060 ns on release 1.1's top): the ECO's reroutes through the congested channel head took longer detours on this
top; the cause was not looked into. Both stand in ``signoff/pending``; ECO 1 was not worked on. With the slack row
added, ``signoff run signoff/bedale_ctp_eco1.toml --only slack,electrical,record`` on the same database gave
``SIGNOFF PARTIAL ... open: slack, electrical, record``.
