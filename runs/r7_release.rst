r7: release run of release 1.1
===============================

``make signoff`` ran in a fresh clone of commit 7547c69 with ``build/`` linked to an empty folder under /var/cache, on
eight threads for the top's flow and sign-off and four for the partition's flow and the repair stage. It rebuilt both
levels from the RTL to GDS, ran the three passes of the repair stage on the routed top, signed off each level and ran
the own checks, from one commit and without a stop. The commit differs from r6's (07850b2) in the repair stage's
delay cells in front of the readout-clock synchronizers (a530fe5) and in documents and records.

===========================================  ==========  =====================================================
step                                         finished    result
===========================================  ==========  =====================================================
start, commit 7547c69                        21:27
partition to GDS                             21:38
partition's sign-off                         21:46       SIGNOFF PASS ctp_partition, 28 checks
top to GDS (38 minutes)                      22:24       0 routing violations
repair stage, first pass                     22:42       4 synchronizer delay cells, 5 trunk repeaters,
                                                         0 antenna nets, 6 slew pins
repair stage, second pass                    22:50       0 antenna nets
repair stage, third pass, report and GDS     22:52       no change found, the database is kept
top sign-off (-j 8, 31 minutes)              23:23       SIGNOFF PASS bedale_ctp, 30 checks
own checks                                   23:25       17 pass, 0 fail
===========================================  ==========  =====================================================

All times are UTC on 26 December. The whole run took 1 hour 59 minutes (``time``: 118 min 43 s). The first pass of
the repair stage logged ``4 readout-clock synchronizer inputs fed by core-clock registers get a delay cell``, the fix
of r6's failure, in the same pass as the clock taps' changes. The third pass logged ``no slew, capacitance, hold,
antenna or clock group change; the database is kept``.

Sign-off
--------

::

    SIGNOFF PASS ctp_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bedale_ctp: 30 passed; not applicable: lock, frozen, rebuilt, faults

==============================================  ======================  ======================
figure                                          ``ctp_partition``       ``bedale_ctp``
==============================================  ======================  ======================
setup slack, worst corner and mode              +2.046 ns               +1.667 ns
hold slack, worst corner and mode               +0.175 ns               +0.027 ns (ff)
cell area                                       56,108 um2              176,731 um2
routing and DRC violations                      0 and 0                 0 and 0
static IR drop                                  0.009% (0.17 mV)        0.26% (4.73 mV)
power at tt (SRAM power estimated at the top)   2.52 mW                 97.42 mW
line and branch coverage                        98.50% / 98.59%         99.42% / 99.35%
mutants caught, all / control                   96.7% / 90.0%           96.7% / 95.0%
mean clock arrival, ``clk_core`` ss / ff        1.162 / 0.437 ns        2.880 / 1.077 ns
==============================================  ======================  ======================

The top's worst hold is +0.027 ns at ff in both modes, the shift-mode path that failed r6 included. At ss the worst
hold is +0.291 ns in both modes. The record check compared each level's figures with ``runs/signoff.csv`` as it stood
(r4's figures) and passed.

Own checks
----------

======================================  ======================================================  ======================
check                                   ss_100C_1v60                                            ff_n40C_1v95
======================================  ======================================================  ======================
flat setup, func / shift                +1.615 / +21.746 ns                                     +3.260 / +23.385 ns
flat hold, func / shift                 +0.291 / +0.291 ns                                      +0.027 / +0.027 ns
clk_core insertion, latest sink         3.325 ns (``u_log.bank_write_data[79]``),               1.232 ns
                                        limit 3.5 ns
skew outside the groups                 0.530 ns (2.795 to 3.325 ns, mean 3.085),               0.175 ns (1.057 to
                                        limit 0.6 ns                                            1.232, mean 1.152)
bg_sram offset (target -1.00 / -0.40)   -1.151 to -0.958 ns                                     -0.434 to -0.366 ns
log_sram offset (target -0.30 / -0.12)  -0.365 to -0.077 ns                                     -0.163 to -0.051 ns
east port registers from the mean       0.097 ns                                                0.036 ns
SRAM read-data hold, worst bank         +1.031 ns                                               +0.960 ns
partition insertion and skew            1.321 ns, 0.272 ns                                      0.484 ns, 0.077 ns
hold buffers                            0.34% flat (1,909 of 563,365 um2)
scan shift                              8 chains, 8,438 flops flat, every scan flop on a chain
======================================  ======================================================  ======================

Both clock limits that release 1.0 missed are met, with 0.175 ns of margin on the insertion and 0.070 ns on the skew.
The segments of the latest sinks at ss, from the own clock report::

    segments of the latest sink (u_log.bank_write_data[79]$_DFFE_PP_/CLK, 3.325 ns): pin and mux 0.536, delay cells
    0.361, root driver and trunk 0.518, trunk repeater 0.677, tap buffer 0.723, leaf buffer 0.500, other 0.009
    segments of latest of a partition flop (g_partition[4].u_partition/g_config[23].value[7]$_DFF_PN0_/CLK, 3.298 ns):
    pin and mux 0.536, root driver and trunk 0.614, trunk repeater 0.658, leaf buffer 0.415, partition tree 1.074

Per segment against the budget of the specification (*Bedale-CTP specification*, *Clock tree and scheduled skew*),
for the latest flop of the far partition ``g_partition[4]`` at ss, late derate. The r4 column is the same flop in the
late-tap trial on r2, whose database equals r4's up to the repair stage, as in the specification's table.

========================================  ==============  ==============  ==============
segment, far partition (no delay)         r4 (ns)         r7 (ns)         budget (ns)
========================================  ==============  ==============  ==============
``clk_core`` pin and test clock mux       0.696           0.536           0.50
root driver and trunk                     0.720           0.614           0.62
repeater, beyond 1.9 mm                   0.660           0.658           0.66
leaf buffer at the partition pin          0.418           0.415           0.42
partition pin to its latest flop          1.074           1.074           1.075
total, pin to the latest flop             3.568           3.298           3.275
flat mean                                 3.322           3.085
latest sink                               3.569           3.325           3.35, limit 3.5
========================================  ==============  ==============  ==============

The pin and mux segment is 0.036 ns over its budget, and the driver, trunk and leaf segments are within it. The flat
mean lies 0.095 ns below the far partition's mean flop of the budget (3.18 ns), because the taps near the pin now set
it, and the latest sink, 3.325 ns, is 0.025 ns inside the 3.35 ns that the design aimed at.

The latest sink overall is now a top register of the ``log4`` tap, at 3.325 ns, behind one tap's trunk repeater and
tap buffer. Before and after, at ss, flat:

=====================================  ================  ================  ================
figure                                 r4 (release 1.0)  r6                r7 (release 1.1)
=====================================  ================  ================  ================
``clk_core`` insertion, latest sink    3.569 ns          3.326 ns          3.325 ns
skew outside the groups                0.638 ns          0.531 ns          0.530 ns
register mean                          3.322 ns          3.083 ns          3.085 ns
flat setup, func                       +1.431 ns         +1.615 ns         +1.615 ns
flat hold, shift                       +0.269 ns         -0.057 ns         +0.291 ns
flat hold at ff, both modes            +0.042 ns         +0.027 ns (func)  +0.027 ns
hold buffers, flat                     0.38%             0.33%             0.34%
top cell area, sign-off                178,631 um2       176,880 um2       176,731 um2
power at tt                            97.68 mW          97.41 mW          97.42 mW
top sign-off                           PASS, 30 checks   FAIL (slack)      PASS, 30 checks
=====================================  ================  ================  ================

The group lines of the own clock report in this run (``segments of latest of the bg_sram group``, 8.500 ns, and of
the ``log_sram`` group, 9.247 ns) gave the SRAM clock pin's arrival after the falling edge, half a period later,
without saying so, because the report traces the path that the macro launches, and that path starts at the falling
edge. The same was true in r4 and r6. The offset schedule, which the pass and fail of the groups rest on, reads the
rising arrival. After the run the report was changed to count from the path's edge and name it, and run again on
r7's inputs at ss (by hand, with ``OWN_INPUTS`` set to r7's own-check inputs). The registers' and the partition's
segment lines then end in ``after the rise edge`` with the same figures, every line other than the segment lines is
the same as in the run, and the groups' lines read::

    segments of latest of the bg_sram group (u_bunch_group.g_bank[2].u_sram.u_macro/clk0, 2.262 ns after the fall
    edge): pin and mux 0.790, delay cells 0.698, root driver and trunk 0.453, leaf buffer 0.309, other 0.012
    segments of latest of the log_sram group (u_log.g_bank[2].u_sram.u_macro/clk0, 3.009 ns after the fall edge):
    pin and mux 0.790, delay cells 0.790, root driver and trunk 0.487, tap buffer 0.402, leaf buffer 0.529, other
    0.011

Views
-----

``make views`` (1 min 45 s, four threads) and ``make views-check`` (31 s) ran afterwards in the same clone, not as
part of ``make signoff``. Every view was built, each corner in a session of its own, and the check passed all 48
rows::

    PASS  views check: 48 rows, none optimistic by more than 0.001 ns (largest +0.0006 ns)

The largest optimism is on the setup of ``link_busy[0]`` at ss, falling pin (12.9138 ns in the view against 12.9132 ns
flat). The hold of ``trig_in[0]`` at ss asks for 1.958 ns after the ideal clock edge
(rising pin, flat timing), and 0.824 ns at ff.

Record of figures
-----------------

``signoff run --record`` ran afterwards on both levels' databases of r7, side by side with their own ``--out``
folders (the partition on four threads, 23:38 to 23:52, the top on eight, 23:38 to 00:02), and wrote their figures to
``runs/signoff.csv`` in place of r4's. Both ended in SIGNOFF PASS with the record check not applicable, as a run that
writes the record does not compare against it::

    SIGNOFF PASS ctp_partition: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS bedale_ctp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The partition's figures are the same as r4's. The top's changed in cell area (178,631 to 176,731 um2), hold slack
(+0.042 to +0.027 ns), setup slack (+1.522 to +1.667 ns), power (97.68 to 97.42 mW) and wire length (1,773,860 to
1,770,890 um).

Release bars
------------

Once the row was taken out of ``signoff/pending`` (commit 42c0fdb, pulled into r7's clone, whose build folder was
left as it was), ``signoff run --release`` ran on both levels' databases of r7, side by side with their own
``--out`` folders, 00:08 to 00:23 (partition, four threads) and 00:08 to 00:33 (top, eight threads)::

    SIGNOFF PASS ctp_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bedale_ctp: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in that clone, which lies outside the project's own folder; ``signoff lock``
in the project's folder passed (LOCK PASS).

Release
-------

Release 1.1 is commit 7547c69, signed off at both levels by this run, with every own check passing and
``signoff/pending`` without a row once the row of r6's shift-mode hold was taken out (a later commit, which changes
no input of the build).

The layout picture of r7's routed top is ``runs/pictures/r7_top_routed.png``.
