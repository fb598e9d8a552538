r5 and r6: clean runs of the new clock tree
===========================================

``make signoff`` ran in a fresh clone of commit 07850b2 with ``build/`` linked to an empty folder under /var/cache,
on eight threads for the top's flow and sign-off and four for the partition's flow and the repair stage. Run r5, a
clone of 667ee51, had been stopped during the top's flow once trial t11 showed that the repair stage needed a third
pass (*t8 to t11: the root tier and the repair stage's sink window*), and left no result.

===========================================  ==========  =====================================================
step                                         finished    result
===========================================  ==========  =====================================================
start, commit 07850b2                        18:42
partition to GDS and its sign-off            19:02       SIGNOFF PASS ctp_partition, 28 checks
top to GDS                                   about 19:50 0 routing violations
repair stage, first pass                     about 20:05 0 antenna nets, 6 slew pins
repair stage, second pass                    about 20:15 0 antenna nets, 7 slew pins
repair stage, third pass, report and GDS     about 20:20 0 antenna nets, 0 slew or capacitance pins
top sign-off (-j 8, 21 minutes)              20:41       SIGNOFF FAIL bedale_ctp: 29 passed, failed: slack
own checks (run by hand in the same clone)   20:55       clock checks pass at ss and ff, shift-mode hold fails
===========================================  ==========  =====================================================

All times are UTC on 26 December. The partition is the same as in r4, since none of its inputs changed. ``make
signoff`` stopped at the top's sign-off, so the own checks were started by hand (``make own-checks``) in the same
clone.

Sign-off
--------

::

    SIGNOFF PASS ctp_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL bedale_ctp (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults
    fail hold/shift/ss_100C_1v60: -0.057181 ns (at least 0), u_log_fifo.write_gray[0]$_DFFE_PN0P_/Q to
      u_log_fifo.u_write_pointer_sync.stage[9]$_DFF_PN0_/D; 1 of 7206 endpoints miss, by 0.05718 ns
    fail hold/shift/tt_025C_1v80: -0.014917 ns, the same path
    fail hold/shift/ff_n40C_1v95: -0.010023 ns, the same path

Every other check passed, drc, lvs, equiv, antenna, electrical, clocks, power and ir among them. Sign-off gave a setup
slack of +1.668 ns, a cell area of 176,880 um2 and 97.41 mW at tt.

In the shift mode ``scan_clk`` drives both trees through the two test clock muxes, so the write pointer's Gray bits,
launched by the core tree, and the readout clock's synchronizer that takes them become a path of one clock. The root
tier moved the core tree about 0.3 ns earlier at ss, and that path lost its hold margin (+0.269 ns at ss in r4's
shift mode, where the worst path was another one). The functional constraints declare the crossing asynchronous, so
neither the flow's hold repair nor the repair stage saw it. The tree step already puts a delay cell in front of every
core-clock register fed by the readout clock, for the paths the other way, and the design review's reading of the
plan (R29) had looked only at those.

Own checks
----------

======================================  ==========================================  ======================
check                                   ss_100C_1v60                                ff_n40C_1v95
======================================  ==========================================  ======================
flat setup, func / shift                +1.615 / +21.745 ns                         +3.261 / +23.384 ns
flat hold, func / shift                 +0.292 / -0.057 ns, FAIL                    +0.027 / -0.010 ns, FAIL
clk_core insertion, latest sink         3.326 ns (a ``log4`` register), PASS        1.233 ns
skew outside the groups                 0.531 ns (2.795 to 3.326 ns), PASS          0.176 ns
bg_sram offset (target -1.00 / -0.40)   -1.150 to -0.969 ns                         -0.434 to -0.369 ns
log_sram offset (target -0.30 / -0.12)  -0.366 to -0.080 ns                         -0.163 to -0.051 ns
east port registers from the mean       0.098 ns                                    0.037 ns
hold buffers                            0.33% flat (1,869 of 563,497 um2)
scan shift                              8 chains, 8,438 flops flat, every scan flop on a chain
======================================  ==========================================  ======================

The two clock limits that release 1.0 missed are met, with 0.174 ns and 0.069 ns of margin::

    segments of the latest sink (u_log.bank_write_data[79]$_DFFE_PP_/CLK, 3.326 ns): pin and mux 0.536, delay cells
    0.361, root driver and trunk 0.522, trunk repeater 0.679, tap buffer 0.720, leaf buffer 0.499, other 0.009

The latest partition flop is one of ``g_partition[4]``, at 3.293 ns against 3.569 ns for r4's latest (a flop of
``g_partition[2]``)::

    segments of latest of a partition flop (g_partition[4].u_partition/g_config[23].value[7]$_DFF_PN0_/CLK, 3.293 ns):
    pin and mux 0.536, root driver and trunk 0.612, trunk repeater 0.655, leaf buffer 0.415, partition tree 1.074

Against the same flop in the late-tap trial on r2 (0.696 and 0.720 ns), the mux and the driver gained 0.268 ns, the
two segments that the root tier was aimed at.

Fix of the shift-mode hold
--------------------------

The repair stage now puts one ``dlygate4sd3_1`` in front of each readout-clock synchronizer input fed by core-clock
registers (four on this top: the write pointer's three Gray bits and the core reset's synchronizer), once, in the
first pass that finds them. The crossing keeps its functional bound of 12.475 ns. The stage was run as a fourth pass
(``ECO_CLOCK=0``) on r6's final database to try it, and the own flat timing of its result is in the table below.

==================================  ===============  ===============
figure (own flat timing)            r6               r6 and the fix
==================================  ===============  ===============
hold, shift mode, ss                -0.057 ns        +0.292 ns
hold, shift mode, ff                -0.010 ns        +0.027 ns
hold, func mode, ss / ff            +0.292 / +0.027  +0.292 / +0.027
setup, func mode, ss / ff           +1.615 / +3.261  +1.615 / +3.261
setup, shift mode, ss / ff          +21.745 /        +21.745 /
                                    +23.384          +23.384
==================================  ===============  ===============

The fourth pass logged ``4 readout-clock synchronizer inputs fed by core-clock registers get a delay cell`` and ended
with no slew, capacitance or antenna violation. Sign-off's slack check alone (``signoff run --only slack``, in a
scratch clone whose build folder held this database and r6's partition) then passed::

    PASS  slack        42 of 42 items passed, 68 s
    figures: period_ns=12.475 setup_slack_ns=1.6682 hold_slack_ns=0.027034
    SIGNOFF PARTIAL bedale_ctp (not signed off): 1 passed; not run: lock, design, bench, ...

No other sign-off check ran on it, and the clock checks were not run again, since the pass changes no clock tap. In a
clean run the rule acts in the first pass, together with the clock changes, and not in a pass of its own.

``make views`` and ``make views-check`` ran on r6's databases in its clone afterwards. Every view was built, and the
check passed all 48 rows, the largest optimism 0.6 ps.

The layout picture of r6's routed top is ``runs/pictures/r6_top_routed.png``.

No release is declared from r6. The fix needs a clean ``make signoff`` of its commit, and release 1.0 (r4) stays the
signed-off release.
