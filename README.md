# Bedale-CTP

Bedale-CTP is the central trigger processor of a collider detector's trigger and timing chip. Every bunch crossing it
samples 64 trigger inputs, looks up the crossing's bunch groups in a 4096-entry table, and lets each of its trigger
partitions accept or veto the crossing. Accepts and timed broadcast commands leave on four 16-bit link words six core
cycles after the inputs are sampled, and every accepted crossing leaves a 128-bit record in a 512-deep decision log that
the readout drains on its own clock. It is configured by CRC-protected packets on a 16-bit stream.

The block runs at 80.16 MHz in sky130hd and is built from SystemVerilog to GDS with OpenROAD-flow-scripts and our own
Tcl hooks, as two levels: the hardened partition `ctp_partition`, placed seven times, and the top `bedale_ctp` with
eight SRAM macros.

![Routed top level, cells and met1 to met4 (run r7)](runs/pictures/r7_top_routed.png)

Both levels were signed off in release 1.1: `make signoff` from a clean checkout (run r7, commit 7547c69) ended in
SIGNOFF PASS for `ctp_partition` and for `bedale_ctp`, and every own check passed. Its top's GDS, however, breaks the
technology LEF's antenna rule on met2 at inputs of the partitions, which sign-off's antenna check does not see, since
it reads each partition and SRAM only through its LEF: the own GDS antenna check, flat through the macros, finds 4
such nets at 424 to 532 against 400 on a rebuild of that design (run r8). The partition's abstract now gives each
input pin the gate area that the partition's own wires leave over, and the top's flow repairs what that shows. The
build with this change (run r9) ended in SIGNOFF PASS for both levels (31 checks at the top) and passes the own GDS
antenna check, with setup and hold met in both modes at ss and ff in sign-off (+1.648 ns and +0.033 ns) and the
top's cell area 1.9% above r7's. r9 was built in steps from clean build folders and is not a release run, so
release 1.1.1, r9's layout, waits for its release run (see *Release*). Release 1.0 (run r4, commit 2422f12) had
missed the two clock targets.
ECO 1, a programmable BCID for the orbit strobe's crossing and the content of release 1.2, is specified, reviewed and
built as patches and a script on release 1.1's routed top. Its database routes with no violation, passes the own
checks and every sign-off check but one: 27 pins of nets that it routes again break the slew limit at ss (trial 26
of the record c1). On r9's top it also misses setup on one path by 0.495 ns. So release 1.2 is not declared (see
*Release* and *Open work*).
The table gives each target against the figure of the run that measured it (records in [runs/](runs/README.rst)).

| target | required | measured | run, commit | state |
|---|---|---|---|---|
| clock period, setup at ss with OCV, partition | 12.475 ns, slack >= 0 | +2.046 ns, routed, extracted | r7, 7547c69 | met |
| clock period, setup at ss with OCV, top | 12.475 ns, slack >= 0 | +1.615 ns flat with the partitions, sign-off +1.667 ns | r7, 7547c69 | met |
| hold at ss and ff, partition | slack >= 0 | +0.175 ns at ff, routed | r7, 7547c69 | met |
| hold at ss and ff, top | slack >= 0 | +0.291 ns at ss, +0.027 ns at ff, both modes, routed, flat | r7, 7547c69 | met |
| trigger-to-link latency | at most 8 cycles | 6 cycles, checked on every accept by the bench | r7, 7547c69 | met |
| decision interval | 2 cycles | 2 cycles (bench at 7 partitions) | r7, 7547c69 | met |
| clk_core insertion, every sink, flat, ss | at most 3.5 ns | 3.325 ns at the latest sink, mean 3.085 ns (3.569 ns in release 1.0) | r7, 7547c69 | met |
| skew outside scheduled groups | at most 0.6 ns | top flat 0.530 ns at ss, 0.175 ns at ff (0.638 ns at ss in release 1.0); partition 0.272 ns | r7, 7547c69 | met |
| scheduled offsets, ss and ff | within 0.25 ns of target | bg_sram -1.151 to -0.958 / -0.434 to -0.366 ns, log_sram -0.365 to -0.077 / -0.163 to -0.051 ns at ss / ff (targets -1.00 / -0.40, -0.30 / -0.12) | r7, 7547c69 | met |
| hold buffers | under 8% of cell area | partition 0.07%, top's own cells 0.95%, flat 0.34% | r7, 7547c69 | met |
| outline | rectangle, top 1.5:1, 45% at start | top 3095.80 x 2064.48 um, 1.4996, 44.98%; partition 334.11 um square, 45.40% | r7, 7547c69 | met |
| routing layers | signals met1 to met4, met5 power | both levels routed on met1 to met4, no routing violation | r7, 7547c69 | met |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.009%, top 0.26% (4.73 mV) | r7, 7547c69 | met |
| power | estimate | 97.42 mW at tt (SRAM power estimated) | r7, 7547c69 | estimate |
| size | about 37,000 cells | 5,527 top cells in sign-off's count, 38,769 standard cells flat with 7 partitions | r7, 7547c69 | estimate |
| coverage | 90% lines and branches | top 99.42% / 99.35%, partition 98.50% / 98.59% | r7, 7547c69 | met |
| mutants | bars of sign-off | caught: top 96.7% of all and 95.0% of control mutants, partition 96.7% and 90.0% | r7, 7547c69 | met |
| sign-off | SIGNOFF PASS at every level | partition PASS, 28 checks; top PASS, 30 checks (r9: partition PASS, 29 checks; top PASS, 31 checks) | r7, 7547c69 | met |
| antenna rules in the GDS, flat through the macros | no component over the technology LEF's limit | r9: none; the largest 0.998 of its limit (a top net on met1), none across a partition's edge within a tenth of its limit; r8, release 1.1's design rebuilt: 4 partition inputs at 1.060 to 1.329 and 10 more within a tenth | r9, 0d188eb | met in r9, missed in release 1.1 |
| hand-off views against flat timing | no arc optimistic | 48 rows (one port of each of six interfaces, setup and hold or late and early, both edges, ss and ff) within 1 ps on r7's views, largest +0.6 ps; release 1.0's views were up to 0.276 ns optimistic | r7, 7547c69 | met |

The SRAMs have only typical-corner views, so every figure that rests on them (their timing at ss and ff, power, IR
drop) is an estimate.

## Release

Release 1.1 is commit 7547c69, signed off at both levels by run r7 (*r7: release run of release 1.1*), a `make signoff`
from a clean checkout of that commit, with every own check passing, and `signoff run --release` on r7's databases passed
at both levels. Its top's GDS breaks the antenna rule at four partition inputs (*r8 and r9: antennas across the
partition edge*), so release 1.1 is not fit for hand-over. Release 1.1.1 is release 1.1 with the partition's abstract
antenna areas written from the partition's own wires (`flow/common/abstract_antenna.py`) and the own GDS antenna
check (`make antenna-gds`, run by `make own-checks`); the RTL, the constraints, the partition's layout and the
floorplan are release 1.1's. Its layout, built in run r9, passed sign-off at both levels and the own GDS antenna
check; its release run (a clean `make signoff`, then `--release`) has not been made, so release 1.1.1 is not declared
yet. `signoff/pending` holds rows of ECO 1's level only; the commit of r7's records took out the row of r6's
shift-mode hold. Release 1.0 is commit 2422f12, signed off by run r4 (*r4:
release run*), and both stay buildable from their commits. The hand-over holds the routed databases and GDS of both
levels, the constraints, and the views that `make views` builds from them (never committed). `doc/integration.rst` gives
what chip integration needs, with the offset schedule, hold-buffer and clock arrival tables of r7.

From 1.0 to 1.1 the top's clock tree and its repair stage changed, and the hand-off views got a new writer. The RTL,
the constraints, the partition and the floorplan did not change.

- A root tier (one `clkbuf_16` next to the test clock mux) takes the first delay cells of the taps that wait three
  cells or more, so that the mux drives only the taps near the flat mean. The mux and the driver behind it gained
  0.27 ns at the far partition `g_partition[4]`, and the flat mean at ss dropped from 3.322 to 3.085 ns (r7).
- The schedule takes the partition's tree from its timing view scaled to flat timing (both ends 6% later, the mean at
  0.63 of the range), which had placed the partitions 0.09 ns early.
- The repair stage keeps every sink outside the groups from 0.3 ns ahead of the flat mean to 0.25 ns behind it, where a
  delay cell, or a move off the tier, can do so, and runs a third pass that changes no clock tap.
- The repair stage puts a delay cell in front of each readout-clock synchronizer fed by core-clock registers, for the
  shift mode, where both trees run on `scan_clk`. Without it the earlier core tree left one shift-mode hold path at
  -0.057 ns at ss (run r6, *r5 and r6: clean runs of the new clock tree*).
- The hand-off views are written with the constraints' derates and the inputs' driver delay carried into the arcs, as a
  late and an early Liberty view for each corner, and `make views-check` compares six ports at ss and ff against flat
  timing.

Against release 1.0 (r4), release 1.1 (r7) moves the latest `clk_core` sink at ss from 3.569 to 3.325 ns and the
skew from 0.638 to 0.530 ns, the flat setup at ss from +1.431 to +1.615 ns, the worst flat hold at ff from +0.042 to
+0.027 ns, and the top's cell area in sign-off from 178,631 to 176,731 um2.

Release 1.2 is ECO 1 (*Bedale-CTP specification*, *BCID and orbit* and *ECO 1 on the routed top*): the register
`BCID_OFFSET` at 0x0009, the BCID that the strobe's crossing gets, and `INFO` version 2. It changes only the top, as a
functional ECO on release 1.1's final routed top, and it is not declared yet. The RTL and testbench changes are patches
in `eco/eco1/` that make applies to a copy under `build/eco1/src`, so `rtl/`, `tb/` and the frozen scripts still build
release 1.1. The ECO's bench passes on the patched RTL (twelve runs, 13.05 s), with 29 of 30 and 19 of 20 mutants
caught and 99.4% of lines and branches covered, and fails on release 1.1's RTL (INFO version, and the orbit run's
offsets).

The ECO is a correction of the routed netlist (`eco/eco1/delta.v`, mapped to 225 cells by `eco/eco1/delta.py`): each
of the 41 changed registers outside the staging buffer takes its new next state from its old one, the 12 staging data
nets are taken over at their root so that the 192 staging registers keep their pins, and 13 registers are new.
`eco/eco1/eco.tcl` puts it into the routed database and proves the edited netlist equal to the patched RTL's
synthesis at all 4,756 registers, macro inputs and output ports (yosys) before it places anything. Its first form,
the synthesized cones cut at proved cut points (325 cells, 233 moved register pins), never routed (trials 1 to 9 of
*c1: trials of ECO 1 on release 1.1's routed top*). The correction routes: trial 17 went to 0 routing violations in
seven rounds, and sign-off on its database passed equiv, frozen, drc, antenna, slack, ir, goals and the rest but
the slew limit (lvs and levels lacked the partition's sign-off in that build), 62 pins at ss over 0.75 ns on nets that the ECO had routed again round the congested
channel between the bunch-group block and the first partition. A post-route repair on extracted parasitics and
three routing variants (trials 20 to 24) brought that to between 17 and 57 pins, never to 0. On the committed
script's database (trial 26) sign-off passed 30 checks, routing, drc, lvs, equiv, frozen, slack and goals among them
(310 cells added, 4 removed, 17 resized, none moved, 768 nets rerouted), and failed the slew limit alone (27 pins at
ss, 2 at tt, worst 1.565 ns against 0.75 ns; `SIGNOFF OPEN`, with the record row open too); setup is +0.060 ns and
hold +0.027 ns flat, and the own checks pass (17 of 17, `clk_core` insertion 3.321 ns, skew 0.526 ns, 8,451 scan flops
shifting). Its views build (`make views-eco1`) and its pictures are `runs/pictures/c1_eco1_t26_routed.png` and
`runs/pictures/c1_eco1_t26_channel.png`. On run r9's top, release 1.1.1's layout, the same script gives a database
whose antenna checks (sign-off's and the own GDS check) pass, but sign-off fails its slack as well: one setup path at ss
at -0.495 ns into the new register `u_config.bcid_offset[9]`, with 29 slew pins at ss (`SIGNOFF FAIL` in run r9; with
that path's row in `signoff/pending`, a run of the slack, electrical and record checks reads all three as open). The
level is not signed off, and `signoff/pending` says why.

## Open work

- ECO 1's testbench patch changes two lines of the frozen bench besides its additions: the timed pushes sent three
  words from 0x0007, so their payload went to 0x0009 and every push queued payload 0 (a weakness of release 1.1's
  bench, which never checked a nonzero command payload), and the core-reset run expects `INFO` version 2. The bench
  checks register reads within a window of a few crossings, so the cycle at which STATUS bit 0 falls after a write
  (W + 1) is not checked to the cycle, and its strobes at W - 2 to W + 1 rest on how `cfg_in_ready` paces a streamed
  packet (a change there would stop those checks firing and fail the run, not pass it untested).
- ECO 1's slew limit. The touched nets cross the head of the channel between the bunch-group block and the first
  partition, which the routed top already fills, and global routing sends some of them round it: trial 17's 62 pins
  over 0.75 ns at ss lay on 13 nets whose capacitance had grown 1.5 to 5 times. The ECO's post-route repair buffers or
  resizes them and routes them again, and each reroute through the channel's head takes new detours (17 to 57 pins
  left in trials 20 to 24; 29 on r9's top, with one setup path at -0.495 ns). What is left to try: routing the touched nets with the untouched ones held as they are
  (the DEF-splice route of *signoff help closing*), tapping the long nets that the correction reads near their
  existing wires instead of routing them again whole, and bounding each rerouted net's detour before detailed
  routing.
- The release run of release 1.2 (a clean `make signoff` with the ECO, `--record` and `--release`) waits for that.

- The partition's own timing views, which the top's flow and the top's sign-off read, carry no internal derate in their
  setup and hold values (the writer that the top's hand-off views now use is not applied to them, and both read one
  Liberty file a corner, not a late and an early one). The top's schedule scales them to flat timing, and the own flat
  timing, which reads the partition's netlist and parasitics, covers the paths across its edge (r7: setup +4.393 ns at
  ss, hold +1.236 ns at ff in the func mode and +0.158 ns in the shift mode, on the paths across it).
- The own GDS antenna check's ratios on the four partition inputs of r8 are 1.7% to 3.7% below the figures that were
  reported for three of them from another measurement of the same GDS (531.7, 434.8 and 431.2 against 541, 447 and
  448), and the fourth (424.2) was not among those reported. The cause of the difference is not known. On r9 no
  component across a partition's edge is within a tenth of its limit, and the largest ratios (up to 0.998 of the
  limit, top nets on met1 and met2) agree with `check_antennas` on the top's database where compared (`net12801`:
  397.9 and 397.87).
- The partition's abstract is conservative: each layer's whole wire on the pin's net counts, not only the piece that
  joins the pin, a tenth of the gate is held back, and an output whose wire inside rises above the pin's layer
  (`dec_accept`) gets no diffusion. The top pays with 2,361 diodes (1,668 in r8) and 40 `buf_16` antenna buffers in
  front of partition inputs and of top buffers, and its repair stage took about 100 minutes in r9 (about 30 in r8).
- The global route's antenna repair puts diodes on clock trunk nets, and the repair stage then needs trunk repeaters
  (five in r7's first pass) and moves those diodes behind them. Keeping the trunk nets on met3 and met4 would avoid
  both.
- The repair stage takes 30 to 100 minutes in three passes (r8, r9), most of it in detailed routing after each antenna
  round.
- The pin and test mux segment of the clock path is 0.536 ns at ss against its budget of 0.50 ns (r7); the insertion
  limit holds with 0.175 ns of margin.
- The own clock report's segment lines of the SRAM groups follow the path that the macro launches, which starts at
  the falling edge, so their segments are those of the falling edge through the tree. The lines now say so (after
  r7); the offset schedule, which the groups' pass and fail rest on, reads the rising arrival.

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
| `make xcheck` | the four-state check (Icarus, `tests/xcheck/`): no control output is unknown after reset, on the files of `design.json` (release 1.1's `rtl/`); `make eco1-xcheck` runs it on the ECO's patched copy (`eco/eco1/design.json`, written by `make eco1-src`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, release 1.1's top and the ECO on it, runs `signoff` on `ctp_partition`, `bedale_ctp` and `bedale_ctp_eco1` and then the own checks on both tops (a few hours) |
| `make own-checks` | the four-state check of `rtl/`, the antenna rules on each level's final GDS, flat timing, clock insertion and offsets, read-data hold, hold-buffer area and scan shift, and the hand-off tables in `build/own/handoff.rst`, then the same on the ECO's patched copy and top in `build/own_eco1` |
| `make antenna-gds` | the antenna rules of the technology LEF on the final GDS of the partition, of release 1.1's top and of the ECO's top, flat through the SRAMs and partitions (`scripts/antenna_gds.drc` in KLayout), each violation named from the level's final database, with the gate area that each listed component charges inside an SRAM or a partition and the largest ratio among those that reach such a gate from the level's own wires |
| `make antenna-test` | that check on five small layouts written by `tests/antenna/layouts.py`: a long met2 wire on a gate fails, a diode joined through met1 clears it, one joined only through met3 does not, a supply net is left out and counted, and a gate inside a placed block is reported as such |
| `make views` | the hand-off views of the top: GDS, LEF with the pins' antenna areas, a late and an early Liberty view for each corner, netlist, SPEF and SDC |
| `make views-check` | one port of each interface on the top's Liberty views at ss and ff against flat timing of the routed top; fails where a view is optimistic by more than 1 ps |
| `make top-eco` | the three passes of the repair stage on the routed top (make signoff runs it); `ECO_TRIM_LATE=1` on `make -C flow/bedale_ctp eco` adds the late-tap trial of run r2, off by default |
| `make eco1-src` | the RTL and testbench of ECO 1: copies `rtl/` and `tb/` to `build/eco1/src` and applies the patches of `eco/eco1/` |
| `make eco1-function` | lock, design, bench, mutant and coverage checks of the ECO's level on that copy (CI runs it after `make eco1-src`) |
| `make eco1` | the ECO's synthesis (flow variant `eco1`) and `make eco1-stage`: the correction mapped by `eco/eco1/delta.py` into release 1.1's final routed top, the netlist proof, placement, routing, post-route repair, fill, final report and GDS |
| `make views-eco1` | the hand-off views of the ECO's top, as `make views` builds them for release 1.1's, in `build/views_eco1` |

`PARTITIONS` (6 to 10, default 7) sets the number of partitions. `PARTITION_WORK` moves the partition's build folder
(default `build/flow/ctp_partition`), and the top then reads the partition from there. Only `SIGNOFF PASS` from
`signoff run` counts as signed off. Sign-off's antenna check reads each SRAM and partition through its LEF alone
('signoff help layout'), so it cannot see a macro's own wires and gates; `make antenna-gds` (and the `antenna` steps
of `make own-checks`) checks the final GDS flat through them and stands beside it. Sign-off's own antenna check passed on r8's layout as
on r9's, so no row in `signoff/pending` stands for this. The items that are not met are listed in `signoff/pending`
with their figures (none in release 1.1; ECO 1's slew limit, its setup path on r9's top and its record row now).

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
