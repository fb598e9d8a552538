# Bedale-CTP

Bedale-CTP is the central trigger processor of a collider detector's trigger and timing chip. Every bunch crossing it
samples 64 trigger inputs, looks up the crossing's bunch groups in a 4096-entry table, and lets each of its trigger
partitions accept or veto the crossing. Accepts and timed broadcast commands leave on four 16-bit link words six core
cycles after the inputs are sampled, and every accepted crossing leaves a 128-bit record in a 512-deep decision log that
the readout drains on its own clock. It is configured by CRC-protected packets on a 16-bit stream.

The block runs at 80.16 MHz in sky130hd and is built from SystemVerilog to GDS with OpenROAD-flow-scripts and our own
Tcl hooks, as two levels: the hardened partition `ctp_partition`, placed seven times, and the top `bedale_ctp` with
eight SRAM macros.

![Routed top level, cells and met1 to met4 (run r10)](runs/pictures/r10_top_routed.png)

Release 1.1.1 (commit cb65667) is signed off at both levels by its release run r10: `make signoff` from a clean
checkout ended in SIGNOFF PASS for `ctp_partition` (29 checks) and `bedale_ctp` (31 checks), every own check of
these two levels passed (20 of 20), the antenna check on each top's final GDS flat through the SRAMs and partitions
included, and `signoff run --release` passed at both levels. The same run put ECO 1 on the top; its own checks failed
the flat setup at ss on the path of its pending slack row, so `make signoff` ended with exit status 2 after every step
had run. ECO 1, the content of release 1.2, is built on that top and is not signed off (see *ECO 1*).
The table gives each target against the figure of run r10 (record *r10: release run of release 1.1.1*; all records
in [runs/](runs/README.rst)).

| target | required | measured in r10 | state |
|---|---|---|---|
| clock period, setup at ss with OCV, partition | 12.475 ns, slack >= 0 | +2.046 ns, routed, extracted | met |
| clock period, setup at ss with OCV, top | 12.475 ns, slack >= 0 | +1.594 ns flat with the partitions, sign-off +1.648 ns | met |
| hold at ss and ff, partition | slack >= 0 | +0.175 ns at ff, routed | met |
| hold at ss and ff, top | slack >= 0 | +0.313 ns at ss, +0.033 ns at ff, both modes, routed, flat | met |
| trigger-to-link latency | at most 8 cycles | 6 cycles, checked on every accept by the bench | met |
| decision interval | 2 cycles | 2 cycles (bench at 7 partitions) | met |
| clk_core insertion, every sink, flat, ss | at most 3.5 ns | 3.311 ns at the latest sink, mean 3.071 ns | met |
| skew outside scheduled groups | at most 0.6 ns | top flat 0.532 ns at ss, 0.171 ns at ff; partition 0.272 ns | met |
| scheduled offsets, ss and ff | within 0.25 ns of target | bg_sram -1.114 to -0.952 / -0.420 to -0.362 ns, log_sram -0.412 to -0.209 / -0.179 to -0.080 ns at ss / ff (targets -1.00 / -0.40, -0.30 / -0.12) | met |
| hold buffers | under 8% of cell area | partition 0.07%, top's own cells 1.05%, flat 0.37% | met |
| outline | rectangle, top 1.5:1, 45% at start | top 3095.80 x 2064.48 um, 1.4996, 44.98%; partition 334.11 um square, 45.40% | met |
| routing layers | signals met1 to met4, met5 power | both levels routed on met1 to met4, no routing violation | met |
| antenna rules, in sign-off (through the macros' LEFs) and in each top's GDS flat through the macros | no component over the technology LEF's limit | none over; the largest at 0.998 of its limit (a top net on met1); among components whose top wires reach a gate inside a partition, the largest at 0.917 (`net11707`, the input `busy_in[15]` of `g_partition[1]`, on met3) | met |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.009%, top 0.26% (4.77 mV) | met |
| power | estimate | 97.45 mW at tt (SRAM power estimated) | estimate |
| size | about 37,000 cells | 5,527 top cells in sign-off's count, 38,849 standard cells flat with 7 partitions | estimate |
| coverage | 90% lines and branches | top 99.42% / 99.35%, partition 98.50% / 98.59% | met |
| mutants | bars of sign-off | caught: top 96.7% of all and 95.0% of control mutants, partition 96.7% and 90.0% | met |
| sign-off | SIGNOFF PASS at every level | partition PASS, 29 checks; top PASS, 31 checks; `--release` PASS at both | met |
| hand-off views against flat timing | no arc optimistic | 48 rows (one port of each of six interfaces, setup and hold or late and early, both edges, ss and ff) within 1 ps, largest +0.6 ps | met |

The SRAMs have only typical-corner views, so every figure that rests on them (their timing at ss and ff, power, IR
drop) is an estimate.

## Release

Release 1.1.1 is commit cb65667, signed off at both levels by run r10, a `make signoff` from a clean checkout of that
commit with the locked limits beside it, followed by `signoff run --record` and `signoff run --release` on its
databases and `make views` and `make views-check` on its top. The hand-over holds the routed databases and GDS of
both levels, the constraints, and the views that `make views` builds from them (never committed);
`doc/integration.rst` gives what chip integration needs, with r10's offset schedule, hold-buffer and clock arrival
tables. `signoff/pending` holds rows of ECO 1's level only.

Release 1.1.1 is release 1.1's design (RTL, constraints, the partition's layout and the floorplan) with two changes:
the partition's abstract gives each input pin the gate area that the partition's own wires to it leave over, and an
output its driver's diffusion only where the pin's layer joins it (`flow/common/abstract_antenna.py`), so that the
top's flow repairs the antennas that cross the partition's edge; and `make own-checks` checks the antenna rules on
each level's final GDS, flat through the SRAMs and partitions. The top has 2,361 antenna diodes and 40 `buf_16`
antenna buffers (1,668 diodes and none in run r8, release 1.1's design rebuilt), and its cell area in sign-off is
180,046 um2 (176,731 in r7, +1.9%).

Release 1.1 (commit 7547c69, run r7) is not fit for hand-over: its top's GDS breaks the antenna rule at four
partition inputs, which sign-off's antenna check does not see (*r8 and r9: antennas across the partition edge*).
Release 1.0 (commit 2422f12, run r4) missed the two clock targets. Both stay buildable from their commits.

## ECO 1

Release 1.2 is ECO 1 (*Bedale-CTP specification*, *BCID and orbit* and *ECO 1 on the routed top*): the register
`BCID_OFFSET` at 0x0009, the BCID that the strobe's crossing gets, and `INFO` version 2. It changes only the top, as a
functional ECO on the final routed top, and it is not declared. The RTL and testbench changes are patches in
`eco/eco1/` that make applies to a copy under `build/eco1/src`, so `rtl/`, `tb/` and the frozen scripts build release
1.1.1. The ECO's bench passes on the patched RTL (twelve runs), with 29 of 30 and 19 of 20 mutants caught and 99.4% of
lines and branches covered, and fails on the unpatched RTL (INFO version, and the orbit run's offsets).

The ECO is a correction of the routed netlist (`eco/eco1/delta.v`, mapped to 225 cells by `eco/eco1/delta.py`): each
of the 41 changed registers outside the staging buffer takes its new next state from its old one, the 12 staging data
nets are taken over at their root so that the 192 staging registers keep their pins, and 13 registers are new.
`eco/eco1/eco.tcl` puts it into the routed database and proves the edited netlist equal to the patched RTL's
synthesis at all 4,756 registers, macro inputs and output ports (yosys) before it places anything; the trials that
led to this form are in *c1: trials of ECO 1 on release 1.1's routed top*.

On r10's top the ECO's database routes and passes sign-off's antenna, drc, lvs, equiv and frozen checks and the own
GDS antenna check, and fails its slack and electrical checks: one setup path at ss at -0.495 ns, `u_config.index[0]`
to the new register `u_config.bcid_offset[9]`, and 29 pins at ss over the slew limit (worst 1.817 ns against
0.75 ns), on nets that the ECO routes again round the congested channel between the bunch-group block and the first
partition. With both in `signoff/pending`, its sign-off reads SIGNOFF OPEN, and the level is not signed off. Its
own checks pass 19 of 20 and fail the flat setup at ss on the same path, which ends `make signoff` with an error.

## Open work

- ECO 1's slack and slew limit. The touched nets cross the head of the channel between the bunch-group block and the
  first partition, which the routed top already fills, and global routing sends some of them round it (trial 17 of
  *c1*: 62 pins over 0.75 ns at ss on 13 nets whose capacitance had grown 1.5 to 5 times). The ECO's post-route repair
  buffers or resizes them and routes them again, and each reroute through the channel's head takes new detours. What
  is left to try: routing the touched nets with the untouched ones held as they are (the DEF-splice route of
  *signoff help closing*), tapping the long nets that the correction reads near their existing wires instead of
  routing them again whole, and bounding each rerouted net's detour before detailed routing. The release run of
  release 1.2 waits for that.
- ECO 1's testbench patch changes two lines of the frozen bench besides its additions: the timed pushes sent three
  words from 0x0007, so their payload went to 0x0009 and every push queued payload 0 (a weakness of the frozen bench,
  which never checked a nonzero command payload), and the core-reset run expects `INFO` version 2. The bench checks
  register reads within a window of a few crossings, so the cycle at which STATUS bit 0 falls after a write (W + 1)
  is not checked to the cycle, and its strobes at W - 2 to W + 1 rest on how `cfg_in_ready` paces a streamed packet
  (a change there would stop those checks firing and fail the run, not pass it untested).
- The partition's own timing views, which the top's flow and the top's sign-off read, carry no internal derate in their
  setup and hold values (the writer that the top's hand-off views use is not applied to them, and both read one
  Liberty file a corner, not a late and an early one). The top's schedule scales them to flat timing, and the own flat
  timing, which reads the partition's netlist and parasitics, covers the paths across its edge (r10: setup +4.348 ns
  at ss, hold +1.233 ns at ff in the func mode and +0.168 ns in the shift mode, on the paths across it).
- The partition's abstract is conservative: each layer's whole wire on the pin's net counts, not only the piece that
  joins the pin, a tenth of the gate is held back, and an output whose wire inside rises above the pin's layer
  (`dec_accept`) gets no diffusion. The top pays with 2,361 diodes and 40 `buf_16` antenna buffers, and the repair
  stage takes about 100 minutes. The tenth held back does not keep the flat ratio under 0.9 of the limit: a
  component whose top wires reach a partition's port buffer lies at 0.917 (`net11707`, r10), since the top's flow
  repairs to the limit against the reduced gate area.
- The own GDS antenna check's ratios on the four partition inputs of release 1.1's layout (run r8) are 1.7% to 3.7%
  below the figures that were reported for three of them from another measurement of the same GDS (531.7, 434.8 and
  431.2 against 541, 447 and 448). The cause of the difference is not known. Where compared on top nets, the check
  agrees with `check_antennas` on the top's database (`net12801`: 397.9 and 397.87, r9).
- The global route's antenna repair puts diodes on clock trunk nets, and the repair stage then needs trunk repeaters
  and moves those diodes behind them. Keeping the trunk nets on met3 and met4 would avoid both.
- The pin and test mux segment of the clock path is 0.526 ns at ss against its budget of 0.50 ns; the insertion limit
  holds with 0.189 ns of margin (r10).
- The own clock report's segment lines of the SRAM groups follow the path that the macro launches, which starts at
  the falling edge, so their segments are those of the falling edge through the tree, as the lines say; the offset
  schedule, which the groups' pass and fail rest on, reads the rising arrival.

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
| `make ci` | the test command of CI: sign-off's lock, design, bench, mutant and coverage checks of `bedale_ctp` on `rtl/`, the four-state check of `rtl/` and of the ECO's patched copy, the antenna check's test, both levels through global placement with the early sign-off checks and the floorplan check on those databases, and the ECO level's lock, design, bench, mutant and coverage checks on its patched copy; the function checks run beside the flow at a lower priority |
| `make bench` | the twelve testbench runs on the RTL |
| `make xcheck` | the four-state check (Icarus, `tests/xcheck/`): no control output is unknown after reset, on the files of `design.json` (release 1.1.1's `rtl/`); `make eco1-xcheck` runs it on the ECO's patched copy (`eco/eco1/design.json`, written by `make eco1-src`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, release 1.1.1's top and the ECO on it, runs `signoff` on `ctp_partition`, `bedale_ctp` and `bedale_ctp_eco1` and then the own checks on both tops (4 hours 48 minutes in r10); while ECO 1 is open it ends with an error, since the own checks on ECO 1's top fail its flat setup |
| `make own-checks` | the four-state check of `rtl/`, the antenna rules on each level's final GDS, flat timing, clock insertion and offsets, read-data hold, hold-buffer area and scan shift, and the hand-off tables in `build/own/handoff.rst`, then the same on the ECO's patched copy and top in `build/own_eco1` |
| `make antenna-gds` | the antenna rules of the technology LEF on the final GDS of the partition, of release 1.1.1's top and of the ECO's top, flat through the SRAMs and partitions (`scripts/antenna_gds.drc` in KLayout), each violation named from the level's final database, with the gate area that each listed component charges inside an SRAM or a partition and the largest ratio among those that reach such a gate from the level's own wires |
| `make antenna-test` | that check on five small layouts written by `tests/antenna/layouts.py`: a long met2 wire on a gate fails, a diode joined through met1 clears it, one joined only through met3 does not, a supply net is left out and counted, and a gate inside a placed block is reported as such |
| `make views` | the hand-off views of the top: GDS, LEF with the pins' antenna areas, a late and an early Liberty view for each corner, netlist, SPEF and SDC |
| `make views-check` | one port of each interface on the top's Liberty views at ss and ff against flat timing of the routed top; fails where a view is optimistic by more than 1 ps |
| `make top-eco` | the three passes of the repair stage on the routed top (make signoff runs it); `ECO_TRIM_LATE=1` on `make -C flow/bedale_ctp eco` adds the late-tap trial of run r2, off by default |
| `make eco1-src` | the RTL and testbench of ECO 1: copies `rtl/` and `tb/` to `build/eco1/src` and applies the patches of `eco/eco1/` |
| `make eco1-function` | lock, design, bench, mutant and coverage checks of the ECO's level on that copy (CI runs it after `make eco1-src`) |
| `make eco1` | the ECO's synthesis (flow variant `eco1`) and `make eco1-stage`: the correction mapped by `eco/eco1/delta.py` into release 1.1.1's final routed top, the netlist proof, placement, routing, post-route repair, fill, final report and GDS |
| `make views-eco1` | the hand-off views of the ECO's top, as `make views` builds them for release 1.1.1's, in `build/views_eco1` |

`PARTITIONS` (6 to 10, default 7) sets the number of partitions. `PARTITION_WORK` moves the partition's build folder
(default `build/flow/ctp_partition`), and the top then reads the partition from there. Only `SIGNOFF PASS` from
`signoff run` counts as signed off. Sign-off's antenna check reads each SRAM and partition through its LEF alone
('signoff help layout'), so it cannot see a macro's own wires and gates; `make antenna-gds` (and the `antenna` steps
of `make own-checks`) checks the final GDS flat through them and stands beside it. Sign-off's own antenna check
passed on a layout that the flat check fails (run r8), so the two are read together. The items that are not met are listed in `signoff/pending` with
their figures: ECO 1's slack, its slew limit and its record row.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench and reference model, the four-state check |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and Tcl hooks: `common/`, `ctp_partition/`, `bedale_ctp/` |
| `scripts/` | own checks for what sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `eco/` | the ECOs on released databases: patches, the correction (`delta.v`, `delta.json`) and its mapping (`delta.py`), the netlist proof and the first form's cone extraction (`cones.py`), the ECO script and the frozen table's writer |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
