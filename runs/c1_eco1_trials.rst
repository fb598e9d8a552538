c1: trials of ECO 1 on release 1.1's routed top
===============================================

ECO 1 (the BCID offset, *Bedale-CTP specification*, *ECO 1 on the routed top*) was first run as trials of
``eco/eco1/eco.tcl`` on a copy of run r7's final routed top (``results/.../eco/6_final.odb``, release 1.1), with the
patched RTL synthesized by the frozen flow's synthesis as the variant ``eco1``. Every trial used eight threads. The
trials changed the script, not the design, and each decided one thing about how the cones go into the database.

Netlist
-------

The synthesized netlist has 2,397 registers against the routed top's 2,384. yosys proved 4,497 of 4,730 points equal
(every register's next state in the functional mode, every macro input and output port), and the 233 others are the
changed registers of the specification's table. The first extraction copied the cones up to registers and ports
(690 cells). Cut points proved equal to nets of the routed top brought that to 335, keeping the 192 enable pins of the
staging registers on their nets moved 227 register pins instead of 391, and cut points through an inverter gave 298
cells. Five of those cut points were wrong (see *Wrong cut points* below), and with the proof mended the cones have
325 cells (``cones.log`` of trial 9)::

    register pins that keep their net: 192 of 425
    cone cells up to registers and ports: 661
    cut points, round 1: 347 candidates, 314 proved
    cut points used: 163, 32 of them through an inverter
    cone cells: 325

The sweep removed 263 to 268 gates of the old cones with their antenna diodes in trials 1 to 8, and 298 in trial 9.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - trial
     - change
     - GRT overflow
     - outcome
   * - 1
     - mean of drivers and loads, repair may resize start cells
     - 2,193
     - 33 start cells moved after being resized; detailed routing 9,681, 4,351, 4,131, 3,543 violations in its first four rounds, stopped
   * - 2
     - start cells dont_touch in the repair
     - -
     - RSZ-3006, no buffer in front of a dont_touch load; stopped
   * - 2b
     - start cells resized only where the new size fits in place, else given their old size back
     - 2,184
     - stopped at global routing; detailed routing of its database for two rounds left 5,254 violations, 4,431 of them shorts, 4,009 in the channel below (x 900 to 1100 um, y 1200 to 1400 um); a global route of every net of its database overflowed 777 times
   * - 3
     - incremental global route (``-start_incremental``)
     - -
     - stopped, a loop in the script's placement code
   * - 4
     - new cells capped at 15% of each 20 um bin
     - 3,051
     - worse than trial 1; stopped
   * - 5
     - clock leaf chosen from the settled place, register pulled to its leaf buffer
     - 2,117
     - stopped for trial 6
   * - 6
     - enable pins keep their nets (785 nets to route)
     - 2,106
     - 12,766, 4,926, 4,464, 3,865, 3,699, 3,534 violations in six rounds (35 minutes), stopped
   * - 6g
     - new cells by global placement (density 0.6)
     - 4,050
     - worse; not pursued
   * - 6r
     - trial 6 with every net across an overflowing channel square planned again (408 nets)
     - 980
     - 6,955, 2,802, 2,322, 1,624, 1,493 violations in five rounds
   * - 7
     - cut points through inverters (298 cells), the replanning rule of 6r by overflow squares (695 more nets)
     - 1,916, then 718
     - 6,568, 2,078, 1,828, 1,167 violations; stopped with DRT-0206 on an untouched net (net9352)
   * - 8
     - trial 7 with a retry after DRT-0206
     - 1,916, then 718
     - the same stop after four rounds, then the retry kept the partial routes and went from 2,353 to 1,176 violations in 63 more rounds (about 55 minutes), where it stalled; stopped
   * - 9
     - the proof mended (325 cone cells), the netlist proved before placement, commit a9fa364
     - 1,888, then 764
     - the same stop on net9352 after four rounds (7,227, 2,102, 1,873), then 1,891 to about 1,000 violations in 25 more rounds, where it stalled; stopped for the session's end

Global routing counts the untouched wires against its resources(2,659,254 of 2,939,522 left), so the overflow above is
where the touched nets meet the routed top. It lies in the 60 um channel between the bunch-group block and the first
partition (x 1002 to 1064 um, y 1134 to 1470 um), which holds the input stage's BCID registers, the leaves of the
configuration unit's first clock group and the partition register bus. There the old cones had 170 cells and the new
ones 257, with 109 repair buffers. A global route of every net of trial 2b's database overflowed 777 times, mostly in
that channel (the routed top's own global route had none), so the channel is short of tracks for the new logic, and no
placement of the new cells alone cured it.

The replanning rule takes every signal net with pins on both sides of an overflowing 50 um square off its wires and
plans it again with the touched nets. It halved the overflow and the first round's violations (trial 6r against 6).

Trial 7 shows the trap that *signoff help closing* warns of: detailed routing rips up untouched nets near the touched
ones, and it stopped in its post-processing on one of them::

    Error: net9352 1 pin not visited #guides = 36
    Error: checkConnectivity break, net net9352
    [ERROR DRT-0206] checkConnectivity error.

``net9352`` is a two-pin net of the routed top below the first partition (``place9365/X`` to ``place9364/A``). The
script now catches that stop, takes the named nets off their wires and routes again, up to twice.

Wrong cut points
----------------

Sign-off's equiv, run alone on trial 8's netlist (its global-route database), failed::

    FAIL  equiv        5 of 6 items passed, 29 s
            fail registers: 66 of 2396 registers' next states differ from the synthesised netlist:
            u_config.response_header[10], u_config.response_header[8], u_config.staging[0][10], ...

The 64 staging registers of bits 2, 3, 4 and 10 had been moved to nets of the routed top that ``cones.py`` had
proved equal to the new staging data, and they are not: the new data read ``BCID_OFFSET`` at 0x0009, where the old
nets read 0. Each such net was proved wrong when alone, and right in the batch of 347 candidates. equiv_simple proves
each point while it takes the others as equal, and a point's output that was only another name of a net inside
other cones (``assign point = net``) made those cones take that net as equal too. A bisection of the batch found one
such partner (``_1256_``) for staging data bit 2. Each point now gets its own copy of the cell that drives it, which
proves 314 of the 347 candidates (5 fewer) and leaves 325 cone cells.

The ECO now also proves its edited netlist equal to the synthesized one at every register, macro input and output
port before it places anything (``cones.py --check``). The check was first put right after the sweep, where it failed
on the 13 new registers, whose clock and reset are joined only in the clock step::

    FAIL  the netlists differ: 13 registers, 0 new registers, 0 macro inputs and outputs

After the clock step it passes::

    [INFO FLW-0967] ECO 1: PASS  the netlists are equal at every register, macro input and output port (4756 points)

Sign-off on trial 9's netlist
-----------------------------

Sign-off's equiv, structure and frozen checks need only the netlist and the placement, so they were run alone on
trial 9's global-route database (a configuration that differs from ``signoff/bedale_ctp_eco1.toml`` only in
``files.odb``). equiv and structure passed every item of their own, and so did frozen once its table listed the 298
swept cells and the 13 new registers; each then failed only on its pending row, under which nothing failed::

    FAIL  frozen       7 of 8 items passed, 48 s
            fail pending/*: nothing fails under the pending row bedale_ctp_eco1:frozen: remove the row
            note: placement: frozen.except allows 298 changes
            note: clock_tree: frozen.except allows 13 changes

Without that table frozen had listed exactly those cells, and no filler, tap or other start cell::

    fail placement: 298 changes: _3865_ (removed), _3866_ (removed), _3867_ (removed), ... and 293 more
    fail clock_tree: 13 changes: u_config.bcid_offset[0]$_DFFE_PN0P_ (added), ... and 8 more

``eco/eco1/frozen.py`` now writes the table (``signoff/bedale_ctp_eco1.frozen.toml``) from the ECO's list of swept
cells and its new registers, and ``make eco1-stage`` fails when the committed table differs from the run. Given a
list with one wrong name, the comparison failed as it should.

Other forms of the RTL patch
----------------------------

Two other forms of the patch, with the same function, were synthesized and cut against the routed top to see whether
they leave less new logic in the channel. Neither was built into a database.

* The read ahead and the BCID expected before a strobe kept in two more registers of the configuration unit, written
  with the offset: 36 new registers and 383 cone cells (53 and 45 of them for the two registers), and the input
  stage's own cones did not shrink (read_bcid 74 cells, s0_bcid 39).
* Release 1.1's read-ahead register kept as it was, and the address corrected behind it after a strobe: 416 cone
  cells, because synthesis had merged ``s0_bcid[0]`` with ``read_bcid[0]`` in the routed top, so the separate
  ``s0_bcid[0]`` of this form changes every register that reads it.

The correction (trials 10 to 17)
--------------------------------

Trials 10 on replace the copied cones with a correction of the routed netlist (``eco/eco1/delta.v``, mapped by
``eco/eco1/delta.py``; *Bedale-CTP specification*, *ECO 1 on the routed top*). The proof after the clock step is the
same as in trial 9. Its first two runs failed it, which is how the correction's own faults showed::

    FAIL  the netlists differ: 211 registers, 0 new registers, 0 macro inputs and outputs
    FAIL  the netlists differ: 196 registers, 0 new registers, 0 macro inputs and outputs

The first took ``rx_state[4]`` for RX_APPLY; synthesis had encoded the receive state one-hot in another order, and
RX_APPLY is ``rx_state[1]``. The second missed that the staging data's if-chain tests RX_DATA before RX_READ, and
that a refused offset sets ``refused`` only while it is clear (a header in the same cycle clears it first). The proof
compares every state of the registers, so both mattered although neither state is reachable. With both mended::

    [INFO FLW-0967] ECO 1: PASS  the netlists are equal at every register, macro input and output port (4756 points)

The correction has 225 cells, moves 41 register pins, takes over the 12 staging data nets and leaves 4 gates of the
old strobe check driving nothing. Each trial ran the whole ECO from release 1.1's final database.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 40

   * - trial
     - change
     - GRT overflow
     - outcome
   * - 10
     - the correction; a new cell's input on a net of the routed top counts at that net's nearest pin (432 nets to
       route, 68 repair buffers)
     - 432, then 157
     - 3,451, 1,499, 1,346, 959 violations in four rounds, then DRT-0206 on ``_2302_``, an untouched net; the retry
       stalled at 1,926; stopped
   * - 11
     - new registers on clock leaves outside channels under 70 um between macros; logic that reads only the new
       registers placed at its loads
     - 346, then 120
     - the same DRT-0206 on ``_2302_`` after four rounds (3,720, 1,919, 1,553, 1,152)
   * - 12
     - every net of a start cell that the repair resized is routed again (55 nets)
     - 320, then 110
     - no stop; 3,714, 1,512, 1,595, 1,219, 1,202, 1,077 violations in six rounds; stopped
   * - 13
     - new cells legalized with two free sites on either side
     - 408, then 161
     - 3,480, 1,323, 1,290, 913, 776, 745, 443, 431, 427, 299, 226 in eleven rounds; stopped for trial 15
   * - 14
     - logic that drives no pin of the routed top (172 cells) kept out of the narrow channels
     - 1,741
     - worse; stopped at global routing
   * - 15
     - trial 13 without the placement of trial 11's register-only logic at its loads (four threads)
     - 183, then 13
     - 2,666, 754, 611, 114, 50, 26, 26, 0 violations in eight rounds (507 s); 34 nets over an antenna rule, 0
       after one antenna round (its detailed route 1,005 to 0); then the fill's placement check failed on three
       start cells resized over tap cells
   * - 16
     - trial 15 on eight threads
     - 183, then 13
     - the same figures round by round as trial 15 as far as it ran (into the antenna round); stopped for trial 17
   * - 17
     - a resized start cell must also clear the tap cells (eight threads, commit 44eeb54)
     - 183, then 13
     - 2,615, 721, 625, 103, 25, 25, 0 violations in seven rounds (252 s); antenna rounds: 32 nets (1,068 to 0 in
       nine rounds), 2 nets (47 to 0), then none; fill and placement check passed; 660 s in all

Trial 10's stop came from the ECO itself. ``_2302_`` drives only ``_5544_``, the old next-state gate of
``bg_bits[5]``, whose output the correction now reads. The repair resizes such gates in place where the new size
fits (18 to 19 start cells in these trials), their pins then lie elsewhere, and an untouched net into one keeps a
wire that ends where the old pin was::

    Error: _2302_ 1 pin not visited #guides = 6
    Error: checkConnectivity break, net _2302_
    [ERROR DRT-0206] checkConnectivity error.

That is also the likeliest cause of the same stop in trials 7 to 9 (``net9352``, between two placement buffers that the
repair could resize). Trial 12 routes every net of a resized start cell again, and the stop did not come back.

Trial 12's violations after four rounds were 980 shorts and 238 spacing violations, 712 of them on met1 and 457 on
met2, and 1,163 of the 1,219 lay in two 50 um squares at the head of the channel (x 1,000 to 1,050 um, y 1,400 to
1,500 um), where the new cells had been packed side by side among the routed top's cells. The free sites of trial 13
spread them. In trial 11 the logic that reads only the new registers (the offset's read ahead, its decrement and its
zero test, 45 cells) had been put at its loads, which are the corrections next to the BCID registers; trial 15 leaves
it between the registers and the loads, out of the channel's head, and the overflow after replanning fell from 161 to
13.

Sign-off on trial 17
--------------------

Trial 17's database went through the stock final report and GDS merge, and ``signoff run`` judged it (with the
ECO level's pending rows still in place, so each check that passed failed only on its row). Every check passed but
one::

    OPEN  electrical   15 of 19 items passed, 314 s
            fail slew/func/ss_100C_1v60: 62 pins over; worst ANTENNA_1715/DIODE 1.587 ns (at most 0.75),
            u_config.u_time_gate.u_cell/SCE 1.587 ns (at most 0.75)

equiv, rtl, gatesim, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals passed; lvs and levels failed only because the
working build had no sign-off run of the partition when the run started, and record because the level has no row in
``runs/signoff.csv``. Its figures: setup slack +0.969 ns (release 1.1: +1.667 ns in sign-off), hold slack +0.027 ns,
cell area 179,970 um2, wire length 1,814,100 um, power 80.14 mW.

The 62 pins lie on 13 nets, and each net's capacitance in the extraction had grown 1.5 to 5 times over release 1.1's
(``net9026`` from 0.058 to 0.295 pF, the scan enable net ``net12655`` of the time gate and its neighbours from 0.067 to
0.276 pF): nets that the ECO took off their wires and routed again through the channel's head, where global routing
sent them round the congestion.

Post-route repair (trials 18 to 24)
-----------------------------------

``eco.tcl`` then got a post-route repair: the routed database is extracted at ss and ff, every net that the ECO routed
is repaired again for slew and capacitance (a start cell whose larger size does not fit in place keeps its size, and
the repair runs again with it fixed, so that it buffers), the nets that change are routed again and the antenna
rounds follow. The figures below are the ECO's own extraction, which matched sign-off's count of 62 pins on trial 17's
database; a pin count is of pins over 0.75 ns at ss.

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - trial
     - change
     - before the post-route repair
     - after it
   * - 18, 19
     - the post-route repair
     - stopped: the resizer refused to start (EST-0104, the estimator's invalid nets of the first repair)
     -
   * - 20
     - an estimate before the extraction settles them (commit of the post-route repair)
     - 62 pins, setup +0.971 ns
     - 57 pins: 11 of 19 resized start cells had no room
   * - 21
     - a start cell without room keeps its size and the repair buffers its net
     - 62 pins, setup +0.971 ns
     - 49 pins, setup -0.056 ns; the 33 nets routed again took new detours
   * - 22
     - no replanning of untouched nets
     - 40 pins, setup -0.045 ns (64 rounds of detailed routing to 0)
     - 17 pins, setup +0.014 ns
   * - 23
     - replanning only nets within one 50 um square of an overflowing one (270 nets)
     - 23 pins, setup -0.599 ns
     - 25 pins, setup +0.462 ns
   * - 24
     - no replanning, and met2's global-route reserve at 0 in place of 0.15 (global route overflow 75 against
       183; the committed script)
     - 29 pins, setup +0.178 ns (nine rounds of detailed routing to 0)
     - 27 pins, setup +0.064 ns

Every trial from 20 on routed to 0 violations and passed its antenna rounds. None met the slew limit: each reroute of
the touched nets through the channel's head sends some of them round it, and a repair that changes nets there routes
them again with the same risk.

Sign-off on trial 24
--------------------

Trial 24's database went through the final report and GDS merge, and ``signoff run`` judged it with the pending rows
of the commit that carries its script (electrical, record). equiv, rtl, gatesim, structure, crossings, frozen,
placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions,
mutants and bench passed. Two failed::

    OPEN  electrical   15 of 19 items passed, 289 s
            fail slew/func/ss_100C_1v60: 27 pins over; worst eco1_cell_175/B 1.564 ns (at most 0.75),
            load_slew13850/X 1.352 ns (at most 0.75)
    FAIL  routing      5 of 8 items passed, 462 s
            fail rules/Min_Area/met3: 393 in .../routing/violations.txt: _1080_ at 1047.523 1562.300 um, ...
            fail rules/NS_Metal/met1: 3 ...
            fail rules/NS_Metal/met2: 3 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing failure came from the post-route repair itself: it extracted the parasitics in the ECO's own session,
which drops the router's min-area patches from every wire (trial 17, without that repair, passed the routing check).
The script now extracts a copy of the database in an OpenROAD of its own (``scripts/extract.tcl``, the own checks'
extraction) and reads its SPEF.

Trial 25 added a repair on the global route's parasitics before detailed routing (15 slew and 2 capacitance
violations found, 16 buffers, 13 cells resized); its detailed routing converged more slowly (43 violations after six
rounds, against 5 for trial 24) and it was stopped for trial 26, the committed script with the extraction in a
session of its own.

Trial 26 and its sign-off
-------------------------

Trial 26 is the committed script (commit 60c83bd), run on eight threads in 1,625 s: 0 routing violations after nine
rounds, antenna rounds of 18 nets and then none, 29 pins over the slew limit before the post-route repair and 27
after it (8 start cells resized in place, 6 kept their size and had their nets buffered, 36 nets routed again),
setup +0.060 ns. The final report and GDS merge followed, and ``signoff run`` judged its database with the pending
rows of that commit::

    OPEN  electrical   15 of 19 items passed, 254 s
            fail slew/func/ss_100C_1v60: 27 pins over; worst eco1_cell_175/B 1.565 ns (at most 0.75),
            load_slew13850/X 1.352 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 2 pins over; worst eco1_cell_175/B 0.9435 ns (at most 0.75)

Every other check ran and passed: lock, size, design, structure, equiv, rtl, gatesim, bench, coverage, mutants,
crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
sdc, constrained, exceptions, levels and goals; record stays open (no row for the level). The routing check passed
again once the extraction ran on a copy. Sign-off's verdict line and the ECO's own goals::

    SIGNOFF OPEN bedale_ctp_eco1 (not signed off): 30 passed; open: electrical, record; not applicable: rebuilt, faults

    cells_added 310 (at most 800), cells_removed 4 (at most 400), cells_resized 17 (at most 80),
    cells_moved 0 (at most 0), nets_rerouted 768 (at most 2000)

Its other figures: setup slack +0.060 ns, hold slack +0.027 ns, cell area 179,984 um2, wire length 1,814,400 um.
The own checks ran on its database too (``OWN_DIR=build/own_eco1``): 17
passed, 0 failed, with flat setup +0.060 ns at ss and hold +0.027 ns at ff in the func mode (+0.291 / +0.027 ns in
shift), ``clk_core`` insertion 3.321 ns at ss and skew 0.526 ns, hold buffers 0.34% of the flat cell area, and all
8,451 scan flops shifting through their chains (chain 2: 1,197 flops, 13 more than release 1.1's).

Pictures: ``runs/pictures/c1_eco1_t26_routed.png`` (the routed top, from its GDS) and
``runs/pictures/c1_eco1_t26_channel.png`` (x 850 to 1,250 um, y 1,250 to 1,650 um: macros blue, release 1.1's cells
grey, the BCID registers green, the ECO's cells red), both written by ``make eco1-pictures``.

Not checked
-----------

Trials 17, 24 and 26 were judged by sign-off as a whole; trials 20 to 23 and 25 were measured by the ECO's own
extraction and ``report_check_types`` only. Trials 1 to 8 routed a netlist with the wrong cut points above.
