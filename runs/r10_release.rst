r10: release run of release 1.1.1
=================================

``make signoff`` ran in a fresh clone of commit cb65667, with ``build/`` linked to an empty folder under /var/cache and
the locked limits beside the clone, so that sign-off's lock check compared them. It ran on eight threads for the top's
flow and sign-off and four for the partition's flow and the repair stage, and rebuilt both levels from the RTL to GDS,
ran the three passes of the repair stage on the routed top, signed off each level, put ECO 1 into the final top and
signed off its level, and ran the own checks on both tops, from one commit and without a stop. The commit's design,
flow and constraints are those of run r9 (*r8 and r9: antennas across the partition edge*); it differs from r9's
commit in documents, records and the pending row of ECO 1's slack.

===========================================  ==========  =====================================================
step                                         finished    result
===========================================  ==========  =====================================================
start, commit cb65667                        14:59
partition to GDS                             15:13
partition's sign-off                         15:22       SIGNOFF PASS ctp_partition, 29 checks
top to GDS (60 minutes)                      16:22       0 routing violations
repair stage, first pass                     17:33       28 antenna nets before, 52 and 24 after two rounds,
                                                         27 ``buf_16`` antenna buffers, 2 nets left,
                                                         4 synchronizer delay cells, 45 slew pins after
repair stage, second pass                    18:01       9, 8 and 11 antenna nets in its rounds, 13 more
                                                         antenna buffers, then 0 antenna nets, 0 slew pins
repair stage, third pass, report and GDS     18:05       no change found, the database is kept
top sign-off (-j 8, 23 minutes)              18:28       SIGNOFF PASS bedale_ctp, 31 checks
ECO 1: synthesis and ECO stage               18:53       its final GDS
ECO 1's sign-off (-j 8)                      19:18       SIGNOFF OPEN bedale_ctp_eco1 (slack, electrical, record)
own checks, both tops                        19:47       release top 20 of 20 pass; ECO 1's top 19 of 20,
                                                         flat setup at ss -0.495 ns; make exits 2
===========================================  ==========  =====================================================

All times are UTC on 28 December. The whole run took 4 hours 48 minutes (4:47:51 by ``time``). The partition's final database, the top's
placed database, its routed database before the repair stage and its final database are the same files as r9's
(equal md5 sums), and the final top holds 2,361 antenna diodes and 40 antenna buffers. The repair stage took 103
minutes, as in r9.

Sign-off
--------

::

    SIGNOFF PASS ctp_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS bedale_ctp: 31 passed; not applicable: frozen, rebuilt, faults

==============================================  ======================  ======================
figure                                          ``ctp_partition``       ``bedale_ctp``
==============================================  ======================  ======================
setup slack, worst corner and mode              +2.046 ns               +1.648 ns
hold slack, worst corner and mode               +0.175 ns               +0.033 ns (ff)
cell area                                       56,108 um2              180,046 um2
routing and DRC violations                      0 and 0                 0 and 0
static IR drop                                  0.009% (0.17 mV)        0.26% (4.77 mV)
power at tt (SRAM power estimated at the top)   2.52 mW                 97.45 mW
line and branch coverage                        98.50% / 98.59%         99.42% / 99.35%
mutants caught, all / control                   96.7% / 90.0%           96.7% / 95.0%
mean clock arrival, ``clk_core`` ss / ff        1.162 / 0.437 ns        2.869 / 1.073 ns
==============================================  ======================  ======================

Own checks
----------

``make own-checks`` ran within ``make signoff``: 20 of 20 passed on release 1.1.1's levels (``build/own``), with
every line but the run times equal to r9's, and 19 of 20 on ECO 1's top (``build/own_eco1``), where the flat setup
at ss failed at -0.495 ns on the path of ECO 1's pending slack row (``u_config.index[0]`` to
``u_config.bcid_offset[9]``). The own checks have no pending list, so that failure ended ``make signoff`` with exit
status 2 after every step had run. It belongs to ECO 1's level, which release 1.1.1 does not contain; every check
of the release's two levels passed. The table gives release 1.1.1's figures.

======================================  ======================================================  ======================
check                                   ss_100C_1v60                                            ff_n40C_1v95
======================================  ======================================================  ======================
flat setup, func / shift                +1.594 / +21.761 ns                                     +3.256 / +23.390 ns
flat hold, func / shift                 +0.313 / +0.313 ns                                      +0.033 / +0.033 ns
clk_core insertion, latest sink         3.311 ns (``g_partition[4]``), limit 3.5 ns             1.221 ns
skew outside the groups                 0.532 ns (2.779 to 3.311, mean 3.071),                  0.171 ns (1.050 to 1.221,
                                        limit 0.6 ns                                            mean 1.146)
bg_sram offset (target -1.00 / -0.40)   -1.114 to -0.952 ns                                     -0.420 to -0.362 ns
log_sram offset (target -0.30 / -0.12)  -0.412 to -0.209 ns                                     -0.179 to -0.080 ns
east port registers from the mean       0.076 ns                                                0.031 ns
SRAM read-data hold, worst bank         +1.032 ns                                               +0.961 ns
partition insertion and skew            1.321 ns, 0.272 ns                                      0.484 ns, 0.077 ns
paths across the partitions' edge       setup +4.348 ns, hold +3.485 ns (func)                  hold +1.233 ns (func),
                                                                                                +0.168 ns (shift)
hold buffers                            0.37% flat (2,097 of 564,947 um2)
scan shift                              8 chains, 8,438 flops flat, every scan flop on a chain
======================================  ======================================================  ======================

The antenna step on the top's final GDS::

    PASS  antenna bedale_ctp: no violation on signal nets on li1,mcon,met1,via,met2,via2,met3,via3,met4,via4,met5
    (8 components of VDD,VSS left out; 44 components within a tenth of their limit, the largest at 0.998 of it; 882 s)

The 44 lines are r9's. The check of this commit does not say which of them charge a gate inside a partition; the
check of the next commits does (the gate area inside SRAMs and partitions, given apart), and it ran afterwards on
r10's final GDS (``scripts/antenna_gds.sh``, four threads, 830 s) with the same verdict and lines::

    components with wires of this level on a gate inside a block (sky130_sram_2kbyte_1rw1r_32x512_8,
    sky130_sram_1kbyte_1rw1r_8x1024_8,ctp_partition), over or within a tenth of their limit: 1, the largest at
    0.917 of its limit

That component is ``net11707`` on met3, 366.7 against 400: its gate area of 0.4065 um2 is the top's ``place11719``
(0.2475) and the port buffer behind ``busy_in[15]`` of ``g_partition[1]`` (0.159). The largest ratio of all, 0.998,
is a top net alone on met1 (``net9905``); the four other lines with gates inside a block are the partition's own
wiring (up to 0.990), as on the partition's GDS alone. On ECO 1's top the antenna step passed as well.

Record of figures and release bars
----------------------------------

``signoff run --record`` and then ``signoff run --release`` ran on each level's databases of r10 from a second clone
of the same commit, whose ``build/`` was linked to r10's build folder and which had the locked limits beside it, each
with its own ``--out`` folder, on four threads, beside the rest of ``make signoff``: the partition's once its sign-off
had passed (record 15:25 to 15:37, release 15:38 to 15:51), the top's once the repair stage had written its final
database (record 18:12 to 18:40, release 18:44 to 19:10)::

    SIGNOFF PASS ctp_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS bedale_ctp: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ctp_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
    SIGNOFF PASS bedale_ctp: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

A run that writes the record does not compare against it, so its record check is not applicable. The partition's
figures in ``runs/signoff.csv`` are unchanged (r7's, r4's and r10's partitions have the same figures). The top's
changed from r7's in cell area (176,731 to 180,046 um2), hold slack (+0.027 to +0.033 ns), setup slack (+1.667 to
+1.648 ns), power (97.42 to 97.45 mW) and wire length (1,770,890 to 1,780,290 um). The release runs compared the
new record and passed its check, and the lock check compared the locked limits in both.

Views
-----

``make views`` (1 min 55 s, four threads) and ``make views-check`` (42 s) ran in the second clone on r10's final top,
not as part of ``make signoff``. Every view was built, each corner in a session of its own, and the check passed all
48 rows::

    PASS  views check: 48 rows, none optimistic by more than 0.001 ns (largest +0.0006 ns)

The largest optimism is on the setup of ``link_busy[0]`` at ss, falling pin (12.8805 ns in the view against
12.8799 ns flat). The hold of ``trig_in[0]`` asks for 1.967 ns after the ideal clock edge at ss (rising pin, flat
timing) and 0.818 ns at ff.

ECO 1 on r10's top
------------------

``make eco1`` (synthesis of the patched RTL from 18:28, the ECO stage to 18:53) put ECO 1 into r10's final top, and
its sign-off ran from 18:53 (-j 8)::

    SIGNOFF OPEN bedale_ctp_eco1 (not signed off): 29 passed; open: slack, electrical, record; not applicable: rebuilt, faults

The antenna, drc, lvs, equiv, frozen and goals checks passed (312 cells added, 4 removed, 17 resized, none moved,
759 nets rerouted; cell area 183,317 um2). The three open checks are the rows of ``signoff/pending``: one setup path
at ss at -0.495 ns (``u_config.index[0]`` to the new register ``u_config.bcid_offset[9]``, 1 of 7,251 endpoints),
29 pins at ss, 15 at tt and 2 at ff over the slew limit (worst 1.817 ns against 0.75 ns) and one output at 382.5 fF
against 365.3 fF, and no record row. These are r9's figures for the ECO on the same top. ECO 1 was not worked on.

Release
-------

Release 1.1.1 is commit cb65667, signed off at both levels by this run, with every own check passing and
``signoff/pending`` holding rows of ECO 1's level only. The layout picture of r10's routed top is
``runs/pictures/r10_top_routed.png``.
