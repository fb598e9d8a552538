r2: make signoff with the reworked repair stage
================================================

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty folder under /var/cache, on eight threads for
the top's flow and four for the partition's flow and the repair stage. It started at commit e861f6b, which changes
only the repair stage (``flow/bedale_ctp/eco.tcl``) and the ``top-eco`` target against r1, so the partition and the
top up to its routed GDS were built as in r1.

The repair stage stopped after its antenna rounds, in the new antenna buffer step, with EST-0104 (inconsistent
parasitics state) from ``insert_buffer``. Commit b20936c estimates the parasitics again before that step and saves the
database ahead of it. The checkout moved to b20936c, which changes only ``eco.tcl``, and the rest of ``make signoff``
ran from the start of the repair stage (``make top-eco``, ``signoff run`` with ``-j 6``, ``make own-checks``).

===========================================  ==========  =====================================================
step                                         finished    result
===========================================  ==========  =====================================================
start, commit e861f6b                        08:23
partition to GDS and its sign-off            08:42       SIGNOFF PASS ctp_partition, 28 checks
top to GDS (54 minutes)                      09:37       0 routing violations, 1,249 diodes at the global route
repair stage stopped (EST-0104)              10:01       after two antenna rounds, 4 nets left
repair stage again, commit b20936c           10:04
first pass, 23 minutes                       10:28       0 antenna nets, 5 slew pins up to 0.767 ns
second pass, 16 minutes                      10:45       0 antenna nets, 0 slew or capacitance pins
final report and GDS                         10:47
top sign-off (-j 6, 19 minutes)              11:06       SIGNOFF FAIL, only on two rows of the open items
own checks                                   11:12       16 pass, 1 fails (clk_core insertion and skew at ss)
===========================================  ==========  =====================================================

All times are UTC on 26 December.

Antenna
-------

In r1 three nets kept an antenna violation after the repair stage. Each already carried diodes, and the repair skips
such a net (GRT-0243). Here the two antenna rounds of the first pass went from 34 nets to 18 and then to 4, the same
kind of nets::

    Net: busy\[19\]      Pin: u_arbiter.entry_payload\[12\]\[7\]$_DFFE_PP_/SCD (sedfxtp_1)
      Layer: met1        Partial area ratio: 1107.76   Required ratio:  400.00 (Side area) (VIOLATED)
    Net: net10656        Pin: place10668/A (buf_2)         met1   1061.99 against  400.00
    Net: net11057        Pin: place11069/A (buf_2)         met1    485.69 against  400.00
    Net: net11539        Pin: g_partition\[1\].u_partition/busy_in[31]    4210.72 against 3669.20

The stage now puts a ``buf_16`` in front of each violating gate that is not a diode. Its input gate (1.485 um2,
against 0.159 um2 for a ``buf_2``) ends the long wire, which divides that wire's ratio by the same factor, and the old
gate hangs on a short new net. After the four buffers and one more round, no net broke a rule. The second pass's rounds
left one net (``net10623`` into ``g_partition[3]`` ``trig_in[34]``), and one more buffer cleared it.

Slew
----

In r1 the trunk repeaters of the repair stage left all the diodes of their nets on the driver's side, which then ran
the full old path to them, and 92 pins stayed over 0.75 ns at ss. The diodes nearer the repeater than the driver now
go with the loads. Two of the five trunk nets carried diodes, and all 33 of each went behind the repeater::

    ECO: trunk clock_registers3_driver_out at 1.46 ns, repeater added, 33 of 33 diodes behind it, 2 delay cells before
    ECO: trunk clock_log_fifo2_driver_out at 1.45 ns, repeater added, 33 of 33 diodes behind it, 3 delay cells before

The first pass left five pins just over the limit (``place10649/A`` and two diodes at 0.767 ns, two more at 0.750 ns),
on nets that its antenna rounds had rerouted. The second pass repaired them on its own extraction (14 cells changed,
25 nets rerouted). A pass with nothing left to do keeps the database as it is.

Clock groups
------------

The first pass found the ``bg_sram`` taps 0.14 to 0.19 ns early at ss (-1.136 to -1.187 ns against -1.00 from the
flat mean of the top's view) and gave each one ``clkbuf_2`` more. ``log_sram2`` sat at -0.090 ns against -0.30 and lost
one cell. The second pass measured the groups within 0.12 ns of their targets and changed nothing.

Before and after
----------------

===========================================  =====================================  =====================================
figure                                       r1                                     r2
===========================================  =====================================  =====================================
nets over an antenna rule (sign-off)         3                                      0
pins over the slew limit at ss (sign-off)    92, worst 0.814 ns                     0
pins over a capacitance limit                0                                      0
setup slack at ss (top sign-off)             +1.541 ns                              +1.522 ns
hold slack at ff (top sign-off)              +0.026 ns                              +0.042 ns
flat setup / hold, func, ss / ff             +1.467 / +0.026 ns                     +1.431 / +0.042 ns
clk_core insertion at ss, latest sink        3.862 ns                               3.569 ns
skew outside the groups at ss / ff           0.925 / 0.322 ns                       0.638 / 0.214 ns
bg_sram offset at ss / ff                    -1.267 to -1.187 / -0.455 to -0.432    -1.021 to -0.951 / -0.376 to -0.347
log_sram offset at ss / ff                   -0.433 to -0.167 / -0.170 to -0.068    -0.452 to -0.230 / -0.176 to -0.064
SRAM read-data hold, worst bank, ss / ff     +1.028 / +0.961 ns                     +1.028 / +0.961 ns
hold buffers, flat                           0.37%                                  0.38% (2,137 of 564,150 um2)
cell area of the top (sign-off)              178,275 um2                            178,631 um2
power at tt (SRAM power estimated)           97.86 mW                               97.68 mW
static IR drop                               0.27%                                  0.26% (4.75 mV)
===========================================  =====================================  =====================================

Sign-off of the top ended::

    FAIL  antenna      1 of 2 items passed, 259 s
            fail pending/*: nothing fails under the pending row bedale_ctp:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 260 s
            fail pending/*: nothing fails under the pending row bedale_ctp:electrical: remove the row
    SIGNOFF FAIL bedale_ctp (not signed off): 28 passed; failed: antenna, electrical; not applicable: lock, frozen,
    rebuilt, faults

Both rows were removed in 2422f12, and every other check passed, drc, lvs, equiv, rtl, crossings, slack, clocks, power
and ir among them.

The clock tree
--------------

The latest sink moved from 3.862 to 3.569 ns and the skew from 0.925 to 0.638 ns. In r1 the latest sinks were behind
the trunk repeaters, whose driver-side nets still ran the old path to their diodes. With the diodes behind the
repeaters, the latest top register is ``u_log.bank_write_data[79]`` at 3.489 ns. The latest sink is now a flop of
``g_partition[2]``::

    segments of the latest sink (g_partition[2].u_partition/g_config[23].value[7]$_DFF_PN0_/CLK, 3.569 ns): pin and
    mux 0.658, delay cells 0.738, root driver and trunk 0.557, leaf buffer 0.540, partition tree 1.075

Both still miss their limits (3.5 and 0.6 ns) and stay in ``signoff/pending``.

Trial: late taps on the extracted routes
----------------------------------------

The repair stage has an option (``ECO_TRIM_LATE=1``, off by default) that takes one delay cell from each tap outside
the groups whose latest sink lies above 3.45 ns at ss. It ran on r2's routed top (both passes, variants ``trim1`` and
``trim``, commit 558be54), and the own checks ran on its result. The first pass took a cell from ten taps, among them
``partition0`` to ``partition2`` (3.456 to 3.482 ns by the views) and the trunk taps that the same pass then gave a
repeater. The second pass found ``partition4`` at 3.476 ns with no delay cell left to take, and it took ``bg_sram0`` to
3 and ``log_sram0`` back by a cell each, against a flat mean that had dropped to 3.164 ns.

====================================  ==========================  ==========================
figure at ss                          r2                          trial
====================================  ==========================  ==========================
clk_core insertion, latest sink       3.569 ns (``partition2``)   3.568 ns (``partition4``)
skew outside the groups               0.638 ns                    0.630 ns
bg_sram offset                        -1.021 to -0.951 ns         -1.127 to -1.054 ns
log_sram offset                       -0.452 to -0.230 ns         -0.602 to -0.108 ns (miss)
pins over the slew limit (stage)      0                           10
hold buffers, flat                    0.38%                       0.42%
====================================  ==========================  ==========================

The latest sink of the trial has no delay cell in its path::

    segments of the latest sink (g_partition[4].u_partition/g_config[23].value[7]$_DFF_PN0_/CLK, 3.568 ns): pin and
    mux 0.696, root driver and trunk 0.720, trunk repeater 0.660, leaf buffer 0.418, partition tree 1.074

So the far partitions' trunk and their own tree set the limit, and no delay cell can be taken from them. The trial
gained 0.001 ns, lost the ``log_sram`` window and left ten slew pins, so the option stays off. It is the fourth design
tried against the insertion limit, after the trunk with taps (t4), the same with tap, leaf and root-area rules (t6,
r1) and a second root tier (t7).

What was not run
----------------

Sign-off of the top was not run again on this database with the two rows removed, and ``make views`` was not run on
it. Run r4, a clean ``make signoff`` of 2422f12, built the same database again, with the same figures at every step of
the repair stage, and signed it off (*r4: release run*).
