r4: release run
===============

``make signoff`` ran in a fresh clone of commit 2422f12 with ``build/`` linked to an empty folder under /var/cache, on
eight threads for the top's flow and sign-off and four for the partition's flow and the repair stage. It rebuilt both
levels from the RTL to GDS, ran both passes of the repair stage on the routed top, signed off each level and ran the
own checks, from one commit and without a stop. Run r3, started at b20936c, was stopped during the top's flow once r2
had shown that two rows of the open items no longer applied, and left no result.

===========================================  ==========  =====================================================
step                                         finished    result
===========================================  ==========  =====================================================
start, commit 2422f12                        11:11
partition to GDS and its sign-off            11:29       SIGNOFF PASS ctp_partition, 28 checks
top to GDS (46 minutes)                      12:14       0 routing violations
repair stage, first pass                     12:36       0 antenna nets, 5 slew pins up to 0.767 ns
repair stage, second pass, report and GDS    12:52       0 antenna nets, 0 slew or capacitance pins
top sign-off (-j 8, 21 minutes)              13:13       SIGNOFF PASS bedale_ctp, 30 checks
own checks                                   13:15       16 pass, 1 fails (clk_core insertion and skew at ss)
===========================================  ==========  =====================================================

All times are UTC on 26 December. The whole run took 2 hours 4 minutes. The repair stage logged the same figures at
every step as in r2, and the own checks' hand-off tables are the same as r2's, so r2's record gives the causes and
fixes of this database.

Sign-off
--------

::

    SIGNOFF PASS ctp_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bedale_ctp: 30 passed; not applicable: lock, frozen, rebuilt, faults

==============================================  ======================  ======================
figure                                          ``ctp_partition``       ``bedale_ctp``
==============================================  ======================  ======================
setup slack, worst corner and mode              +2.046 ns               +1.522 ns
hold slack, worst corner and mode               +0.175 ns               +0.042 ns
cell area                                       56,108 um2              178,631 um2
routing and DRC violations                      0 and 0                 0 and 0
static IR drop                                  0.009% (0.17 mV)        0.26% (4.75 mV)
power at tt (SRAM power estimated at the top)   2.52 mW                 97.68 mW
line and branch coverage                        98.50% / 98.59%         99.42% / 99.35%
mutants caught, all / control                   96.7% / 90.0%           96.7% / 95.0%
==============================================  ======================  ======================

Own checks
----------

======================================  ======================================================  ===================
check                                   ss_100C_1v60                                            ff_n40C_1v95
======================================  ======================================================  ===================
flat setup, func / shift                +1.431 / +21.845 ns                                     +3.211 / +23.411 ns
flat hold, func / shift                 +0.392 / +0.269 ns                                      +0.042 / +0.042 ns
clk_core insertion, latest sink         3.569 ns (``g_partition[2]`` flop), FAIL                1.296 ns
skew outside the groups                 0.638 ns (2.931 to 3.569 ns), FAIL                      0.214 ns
bg_sram offset (target -1.00 / -0.40)   -1.021 to -0.951 ns                                     -0.376 to -0.347 ns
log_sram offset (target -0.30 / -0.12)  -0.452 to -0.230 ns                                     -0.176 to -0.064 ns
east port registers from the mean       0.103 ns                                                0.019 ns
SRAM read-data hold, worst bank         +1.028 ns                                               +0.961 ns
partition insertion and skew            1.321 ns, 0.272 ns                                      0.484 ns, 0.077 ns
hold buffers                            0.38% flat (2,137 of 564,150 um2)
scan shift                              8 chains, 8,438 flops flat, every scan flop on a chain
======================================  ======================================================  ===================

The two clock misses are the open items in ``signoff/pending``. Their cause and the four designs tried are in the
records of t4, t6, r1 and r2.

Record of figures
-----------------

``signoff run --record`` ran afterwards on both levels' databases of r4 (13:17 to 13:44) and wrote their figures to
``runs/signoff.csv``, in place of r1's. Both ended in SIGNOFF PASS with the record check not applicable, as a run that
writes the record does not compare against it.

Views
-----

``make views`` and ``make views-check`` ran afterwards in the same checkout, not as part of ``make signoff``, and
took under two minutes together::

    view  trig_in[0] required 13.800 ns at the pin, slack 8.132 ns, check at u_block/trig_in[0]
    flat  trig_in[0] required 13.666 ns at the pin, slack 4.719 ns, check at u_input_stage.trig_q[0]$_DFF_PN0_
    PASS  views check trig_in[0] at ss_100C_1v60: view minus flat +0.134 ns on the required time

Each corner's view is written in a session of its own. The clock-to-output arcs run from 2.278 to 9.993 ns in the
ss view and from 0.793 to 3.336 ns in the ff view, and the partition's views of this run from 1.557 to 5.793 ns and
from 0.549 to 1.806 ns, so no fast view carries slow delays.
