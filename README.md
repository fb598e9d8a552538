# Bedale-CTP

Bedale-CTP is the central trigger processor of a collider detector's trigger and timing chip. Every bunch crossing it
samples 64 trigger inputs, looks up the crossing's bunch groups in a 4096-entry table, and lets each of its trigger
partitions accept or veto the crossing. Accepts and timed broadcast commands leave on four 16-bit link words six core
cycles after the inputs are sampled, and every accepted crossing leaves a 128-bit record in a 512-deep decision log that
the readout drains on its own clock. It is configured by CRC-protected packets on a 16-bit stream.

The block runs at 80.16 MHz in sky130hd and is built from SystemVerilog to GDS with OpenROAD-flow-scripts and our own
Tcl hooks, as two levels: the hardened partition `ctp_partition`, placed seven times, and the top `bedale_ctp` with
eight SRAM macros.

![Routed top level, cells and met1 to met4 (run r4)](runs/pictures/r4_top_routed.png)

Both levels are signed off in release 1.0: `make signoff` from a clean checkout (run r4, commit 2422f12) ended in
SIGNOFF PASS for `ctp_partition` and for `bedale_ctp`. Flat setup and hold are met in both modes at ss and ff, the
offset schedule and the hold-buffer area meet their targets, and every scan flop shifts through its chain. Release 1.0
missed two targets of the specification that sign-off does not measure, the flat `clk_core` insertion at ss (3.569 ns
against 3.5 ns) and the skew outside the scheduled groups (0.638 ns against 0.6 ns). A fifth design of the tree, a
root tier behind the test clock mux with a sink window in the repair stage, meets both in run r6 (commit 07850b2,
3.326 ns and 0.531 ns), but r6's top sign-off failed on one shift-mode hold path that the earlier core tree created
(-0.057 ns at ss), so no release 1.1 is declared yet. The fix of that path is committed, and on r6's database it
gives +0.292 ns of flat shift-mode hold at ss and a passing slack check in sign-off, but it still waits for its clean
run.
The table gives each target against the figure of the run that measured it (records in [runs/](runs/README.rst)).

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| clock period, setup at ss with OCV, partition | 12.475 ns, slack >= 0 | +2.046 ns, routed, extracted | r4, 2422f12 | met |
| clock period, setup at ss with OCV, top | 12.475 ns, slack >= 0 | +1.431 ns flat with the partitions, sign-off +1.522 ns | r4, 2422f12 | met |
| hold at ss and ff, partition | slack >= 0 | +0.175 ns at ff, routed | r4, 2422f12 | met |
| hold at ss and ff, top | slack >= 0 | +0.269 ns at ss, +0.042 ns at ff, both modes, routed, flat | r4, 2422f12 | met |
| trigger-to-link latency | at most 8 cycles | 6 cycles, checked on every accept by the bench | r4, 2422f12 | met |
| decision interval | 2 cycles | 2 cycles (bench at 7 partitions) | r4, 2422f12 | met |
| clk_core insertion, every sink, flat, ss | at most 3.5 ns | 3.569 ns at the latest sink in release 1.0; 3.326 ns, mean 3.083 ns, with the root tier | r4, 2422f12; r6, 07850b2 | missed in 1.0, met in r6 (not signed off) |
| skew outside scheduled groups | at most 0.6 ns | top flat at ss 0.638 ns in release 1.0; 0.531 ns with the root tier (0.176 ns at ff); partition 0.272 ns | r4, 2422f12; r6, 07850b2 | missed in 1.0, met in r6 (not signed off) |
| scheduled offsets, ss and ff | within 0.25 ns of target | bg_sram -1.021 to -0.951 / -0.376 to -0.347 ns, log_sram -0.452 to -0.230 / -0.176 to -0.064 ns at ss / ff (targets -1.00 / -0.40, -0.30 / -0.12) | r4, 2422f12 | met |
| hold buffers | under 8% of cell area | partition 0.07%, top's own cells 1.08%, flat 0.38% | r4, 2422f12 | met |
| outline | rectangle, top 1.5:1, 45% at start | top 3095.80 x 2064.48 um, 1.4996, 44.98%; partition 334.11 um square, 45.40% | t3, 7738982 | met |
| routing layers | signals met1 to met4, met5 power | both levels routed on met1 to met4, no routing violation | r4, 2422f12 | met |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.009%, top 0.26% (4.75 mV) | r4, 2422f12 | met |
| power | estimate | 97.68 mW at tt (SRAM power estimated) | r4, 2422f12 | estimate |
| size | about 37,000 cells | 5,527 top cells in sign-off's count, 38,872 standard cells flat with 7 partitions | r4, 2422f12 | estimate |
| coverage | 90% lines and branches | top 99.42% / 99.35%, partition 98.50% / 98.59% | r4, 2422f12 | met |
| mutants | bars of sign-off | caught: top 96.7% of all and 95.0% of control mutants, partition 96.7% and 90.0% | r4, 2422f12 | met |
| sign-off | SIGNOFF PASS at every level | partition PASS, 28 checks; top PASS, 30 checks (r4). r6: partition PASS; top FAIL on slack, one shift-mode hold path at -0.057 ns | r4, 2422f12; r6, 07850b2 | met in 1.0 |
| hand-off views against flat timing | no arc optimistic | 48 rows (one port of each of six interfaces, setup and hold or late and early, both edges, ss and ff) within 1 ps on views rebuilt from r4's databases and on r6's views; r4's own views were up to 0.276 ns optimistic | r4 databases, 8c19a22; r6, 07850b2 | met with the new writer |

The SRAMs have only typical-corner views, so every figure that rests on them (their timing at ss and ff, power, IR
drop) is an estimate.

## Release

Release 1.0 is commit 2422f12, signed off at both levels by run r4 (*r4: release run*), a `make signoff` from a clean
checkout of that commit, and it stays buildable from that commit. The hand-over holds the routed databases and GDS of
both levels, the constraints, and the views that `make views` builds from them (never committed). `doc/integration.rst`
gives what chip integration needs, with the offset schedule and hold-buffer tables of r4.

Since 1.0 the top's clock tree and its repair stage changed, and the hand-off views got a new writer:

- A root tier (one `clkbuf_16` next to the test clock mux) takes the first delay cells of the taps that wait three
  cells or more, so that the mux drives only the taps near the flat mean. The mux and the driver behind it gained
  0.27 ns at the far partition `g_partition[4]`, and the flat mean at ss dropped from 3.322 to 3.083 ns (r6).
- The schedule takes the partition's tree from its timing view scaled to flat timing (both ends 6% later, the mean at
  0.63 of the range), which had placed the partitions 0.09 ns early.
- The repair stage keeps every sink outside the groups from 0.3 ns ahead of the flat mean to 0.25 ns behind it, where a
  delay cell, or a move off the tier, can do so, and runs a third pass that changes no clock tap.
- The repair stage puts a delay cell in front of each readout-clock synchronizer fed by core-clock registers, for the
  shift mode, where both trees run on `scan_clk` (not yet in a clean run).
- The hand-off views are written with the constraints' derates and the inputs' driver delay carried into the arcs, as a
  late and an early Liberty view for each corner, and `make views-check` compares six ports at ss and ff against flat
  timing.

Release 1.1 is not declared. Run r6 (*r5 and r6: clean runs of the new clock tree*) of commit 07850b2 meets both clock
targets, and every other own check passes but the flat shift-mode hold, which fails on the same path as sign-off.

## Open work

- A clean `make signoff` of the commit with the shift-mode crossing fix, and then release 1.1 with the record of
  sign-off's figures, the views and the integration notes of that run.
- The partition's own timing views, which the top's flow and sign-off read, carry no derate (the writer that the top's
  hand-off views now use is not applied to them). The top's schedule scales them to flat timing, and the own flat
  timing, which reads the partition's netlist, covers the paths across its edge.
- The global route's antenna repair puts diodes on clock trunk nets, and the repair stage then needs trunk repeaters
  and moves those diodes behind them. Keeping the trunk nets on met3 and met4 would avoid both.
- The repair stage takes about 40 minutes in three passes, most of it in detailed routing after each antenna round.

## RTL freeze

The RTL is ready to freeze. Later RTL changes need a reason from a report, a review or a failing test. The outlines
follow from the synthesized standard-cell area of each level at 45% starting utilization:

| level | synthesized standard cells | macros and blocks | outline |
|---|---|---|---|
| `ctp_partition` | 3,829 cells, 47,856 um2 | none | die 334.11 x 334.11 um, core 325.68 x 323.68 um (45.40% at the start) |
| `bedale_ctp` | 5,902 cells, 91,766 um2 | 8 SRAMs (1,951,247 um2) and 7 partitions (781,406 um2 of outline) | core 3073.72 x 2042.72 um, die 3095.80 x 2064.48 um, 1.4996:1 (44.98% at the start) |

The figures are from the synthesis of commit 7738982 and the floorplan check of the same run.

## Building and testing

The tools are those of the machine image: the `signoff` command (the project's sign-off, which this project needs and
does not contain), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog
and KLayout, with the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

| command | what it does |
|---|---|
| `make ci` | the test command of CI: bench and mutants, the four-state check, both levels through placement, the early sign-off checks and the floorplan check |
| `make bench` | the twelve testbench runs on the RTL |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` on each and then the own checks (a few hours) |
| `make own-checks` | flat timing, clock insertion and offsets, read-data hold, hold-buffer area and scan shift, and the hand-off tables in `build/own/handoff.rst` |
| `make views` | the hand-off views of the top: GDS, LEF with the pins' antenna areas, a late and an early Liberty view for each corner, netlist, SPEF and SDC |
| `make views-check` | one port of each interface on the top's Liberty views at ss and ff against flat timing of the routed top; fails where a view is optimistic by more than 1 ps |
| `make top-eco` | the three passes of the repair stage on the routed top (make signoff runs it); `ECO_TRIM_LATE=1` on `make -C flow/bedale_ctp eco` adds the late-tap trial of run r2, off by default |

`PARTITIONS` (6 to 10, default 7) sets the number of partitions. `PARTITION_WORK` moves the partition's build folder
(default `build/flow/ctp_partition`), and the top then reads the partition from there. Only `SIGNOFF PASS` from
`signoff run` counts as signed off. The items that are not met are listed in `signoff/pending` with their figures.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench and reference model, the four-state check |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and Tcl hooks: `common/`, `ctp_partition/`, `bedale_ctp/` |
| `scripts/` | own checks for what sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
