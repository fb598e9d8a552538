Bedale-CTP runs
===============

Each row is a run that reached a stage or decided something. Slack figures are at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) with the sign-off constraints, OCV and uncertainty. Placement figures use placement parasitics and
ideal clocks; routed figures use extracted parasitics. A dash means the stage did not produce the figure. The record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS / TNS (ns)
     - worst setup slack (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - ``f1_function.rst``
     - top RTL
     - 3a140a2
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p1_partition_first_route.rst`` (placement)
     - ctp_partition
     - 4dc9edd
     - detailed placement
     - 0 / 0
     - +2.60
     - +0.194 (ideal clock)
     - -
     - -
     - 54,087
     - 3,848
   * - ``p1_partition_first_route.rst`` (final)
     - ctp_partition
     - 150f913
     - GDS, sign-off run
     - 0 / 0
     - +2.147
     - +0.134
     - 0
     - 0
     - 56,447
     - 4,020
   * - ``t1_top_first_placement.rst``
     - bedale_ctp, 8 partitions
     - 3a140a2
     - detailed placement
     - 0 / 0
     - +2.374
     - -0.44 (not repaired)
     - -
     - -
     - 142,405
     - 9,216
   * - ``p2_partition_signoff.rst``
     - ctp_partition
     - 343e37c
     - GDS, full sign-off (fails only mutants)
     - 0 / 0
     - +2.031
     - +0.138
     - 0
     - 0
     - 56,479
     - 4,008
   * - ``p3_partition_signed_off.rst``
     - ctp_partition
     - 66125fd
     - GDS, SIGNOFF PASS
     - 0 / 0
     - +2.031
     - +0.138
     - 0
     - 0
     - 56,479
     - 4,008
   * - ``t2_top_clock_tree.rst``
     - bedale_ctp, 7 partitions
     - 5efb62c to 940e6fa
     - clock tree trials (19 runs of the tree step)
     - -
     - +1.55 to +1.75 (placement parasitics)
     - +0.05 to +0.08
     - -
     - -
     - -
     - -
   * - ``t3_top_routed.rst``
     - bedale_ctp, 7 partitions
     - 7738982, d11f084
     - GDS, sign-off run (fails)
     - 0 / 0
     - +1.371 (flat, routed)
     - -0.215 at ff, -0.436 at ss
     - 0
     - 0 (33 antenna nets)
     - 164,358
     - -
   * - ``e1_top_eco.rst``
     - bedale_ctp, 7 partitions
     - e0fa641, 22894e8, 1d9c0b7
     - repair stage on t3, two rounds, GDS, sign-off figure checks only
     - 0 / 0
     - +1.511 (routed, partitions by their Liberty)
     - +0.085 at ff, +0.309 at ss
     - 4 (allowed, rerouted nets only)
     - 0 (17 antenna nets, 287 slew pins)
     - -
     - -
   * - ``p4_partition_clock.rst``
     - ctp_partition
     - 8bf1a08
     - GDS, SIGNOFF PASS
     - 0 / 0
     - +2.046
     - +0.175
     - 0
     - 0
     - 56,108
     - 4,016
   * - ``t4_top_clock_trunk.rst``
     - bedale_ctp, 7 partitions
     - 53c6f8d
     - GDS, sign-off run (not signed off)
     - 0 / 0
     - +1.323 (flat, routed)
     - +0.059 at ff, +0.340 at ss
     - 0
     - 0 (0 antenna nets; 153 slew pins)
     - -
     - -
   * - ``t6_top_log_channel.rst`` (t6)
     - bedale_ctp, 7 partitions
     - 23abe52
     - GDS, then the repair stage
     - 0 / 0
     - +1.603 (routed, before the stage)
     - +0.005 at ff
     - 0
     - 0 (72 slew pins, 11 antenna nets)
     - -
     - -
   * - ``t6_top_log_channel.rst`` (t7)
     - bedale_ctp, 7 partitions
     - uncommitted trial
     - tree step (second root tier, not kept)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r1_clean_signoff.rst``
     - both levels, 7 partitions
     - aadb9e9, repair stage 1cd7663
     - make signoff from a clean checkout: partition SIGNOFF PASS, top SIGNOFF FAIL
     - 0 / 0
     - +1.541 (top sign-off), +2.046 (partition)
     - +0.026 at ff (top), +0.175 (partition)
     - 0
     - 0 (92 slew pins, 3 antenna nets)
     - 178,270 (top)
     - 5,527 (top, sign-off count)
   * - ``r2_repair_stage.rst``
     - both levels, 7 partitions
     - e861f6b, repair stage b20936c
     - make signoff from a clean checkout: partition SIGNOFF PASS, top SIGNOFF FAIL only on two stale open items
     - 0 / 0
     - +1.522 (top sign-off), +2.046 (partition)
     - +0.042 at ff (top), +0.175 (partition)
     - 0
     - 0 (no slew pin, no antenna net)
     - 178,631 (top)
     - 5,527 (top, sign-off count)
   * - ``r2_repair_stage.rst`` (trial)
     - bedale_ctp
     - 558be54
     - repair stage with ``ECO_TRIM_LATE=1`` on r2's routed top, own checks only
     - -
     - +1.601 (stage's own figure)
     - +0.038 at ff (stage's own figure)
     - -
     - 0 (10 slew pins)
     - -
     - -
   * - ``r4_release.rst``
     - both levels, 7 partitions
     - 2422f12
     - make signoff from a clean checkout: SIGNOFF PASS at both levels
     - 0 / 0
     - +1.522 (top sign-off), +2.046 (partition)
     - +0.042 at ff (top), +0.175 (partition)
     - 0
     - 0
     - 178,631 (top)
     - 5,527 (top, sign-off count)
   * - ``t8_t11_root_tier.rst`` (t8, t9, t10, p9)
     - bedale_ctp and ctp_partition on r4's placement
     - uncommitted trials
     - tree step (dynamic tier, ``buf_16`` tree, static tier; partition with ``buf_16`` and lighter gate roots)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``t8_t11_root_tier.rst`` (e9)
     - bedale_ctp
     - uncommitted trial (window of 0.35 ns ahead and 0.2 ns behind the mean, no exit from the tier)
     - first pass of the repair stage with the sink window on r4's routed top, own clock check only
     - -
     - +1.570 (stage's own figure)
     - +0.070 at ff (stage's own figure)
     - -
     - 0 (25 slew pins)
     - -
     - -
   * - ``t8_t11_root_tier.rst`` (t11)
     - bedale_ctp on r4's placement and partition
     - uncommitted trial close to 667ee51 (first pass as e9), third pass 07850b2
     - GDS and three passes of the repair stage, own clock check only
     - -
     - +1.750 (stage's own figure)
     - +0.042 at ff (stage's own figure)
     - 0
     - 0 (no slew pin, no antenna net)
     - -
     - -
   * - ``r6_clock_design.rst`` (r5)
     - both levels, 7 partitions
     - 667ee51
     - make signoff from a clean checkout, stopped during the top's flow
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r6_clock_design.rst`` (r6)
     - both levels, 7 partitions
     - 07850b2
     - make signoff from a clean checkout: partition SIGNOFF PASS, top SIGNOFF FAIL on one shift-mode hold path
     - 0 / 0
     - +1.668 (top sign-off), +2.046 (partition)
     - -0.057 at ss in the shift mode (top), +0.175 (partition)
     - 0
     - 0 (no slew pin, no antenna net)
     - 176,880 (top)
     - -
   * - ``r7_release.rst`` (r7)
     - both levels, 7 partitions
     - 7547c69
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, 17 own checks pass; release 1.1
     - 0 / 0
     - +1.667 (top sign-off), +2.046 (partition)
     - +0.027 (top, both modes), +0.175 (partition)
     - 0
     - 0 (no slew pin, no antenna net)
     - 176,731 (top)
     - -
   * - ``c1_eco1_trials.rst`` (trials 1 to 9)
     - top, ECO 1 on r7's routed top
     - f632c2e, a9fa364
     - detailed routing of the touched nets, not converged; trials 1 to 8 with five wrong cut points (sign-off's equiv), trial 9 passing equiv, structure and frozen
     - -
     - -
     - -
     - 718 and 764 after replanning (trials 8, 9)
     - 1,176 after 67 rounds (trial 8), about 1,000 after 29 (trial 9)
     - -
     - 341 to 369 new, 263 to 298 removed
   * - ``c1_eco1_trials.rst`` (trials 10 to 26, the correction)
     - top, ECO 1 on r7's routed top
     - e53aaa1 to 60c83bd
     - routed to 0 violations, not signed off: sign-off on trial 17 (44eeb54) passed every check but electrical (62 pins over 0.75 ns at ss); trial 24 (cc8db94) electrical (27 pins) and routing (min-area patches dropped by an in-session extraction); trial 26 (60c83bd) electrical alone (27 pins at ss), own checks 17 of 17
     - -
     - +0.969 (trial 17, sign-off), +0.060 (trial 26, own flat timing)
     - +0.027 (trials 17 and 26)
     - 183 (trial 17), 75 (trials 24 and 26), before detailed routing
     - 0 routing violations (trials 17 to 24)
     - 179,970 (trial 17)
     - 238 new and 66 repair buffers, 4 removed (trial 17)
   * - ``f2_ci_coverage.rst``
     - top and ECO 1 RTL, CI
     - 7a703d7 to 5c7cb87
     - CI with coverage at both levels and the ECO's four-state check: 17 min 02 s and 14 min 46 s on clean clones (ci3, ci4), against 17 min 45 s for the landed CI on the same machine
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r8_r9_antennas.rst`` (r8)
     - bedale_ctp, 7 partitions, release 1.1's design rebuilt
     - 9e0ed11
     - GDS after the repair stage; own GDS antenna check fails (4 partition inputs at 424.2 to 531.7 against 400 on met2)
     - 0 / 0
     - +1.624 (repair stage's own timing)
     - +0.026 at ff (repair stage's own timing)
     - -
     - 0
     - -
     - 1,668 diodes
   * - ``r8_r9_antennas.rst`` (r9)
     - bedale_ctp, 7 partitions, and ECO 1 on it
     - 0d188eb
     - GDS, SIGNOFF PASS at both levels (31 checks at the top), own GDS antenna check passes; ECO 1 on it SIGNOFF FAIL (slack -0.495 ns, 29 slew pins)
     - 0 / 0
     - +1.648 (sign-off)
     - +0.033 at ff (sign-off)
     - -
     - 0
     - 180,046
     - 2,361 diodes, 40 antenna buffers
   * - ``v1_views_writer.rst``
     - top hand-off views
     - 8c19a22
     - views of r4's databases rebuilt with the new writer: 48 rows within 1 ps of flat timing (r4's own views up to 0.276 ns optimistic)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r10_release.rst`` (r10)
     - both levels, 7 partitions, and ECO 1 on the top
     - cb65667
     - make signoff from a clean checkout: SIGNOFF PASS at both levels (29 and 31 checks), --release PASS at both, own checks 20 of 20 on the release's levels, 19 of 20 on ECO 1's top (make exits 2), views check 48 rows; release 1.1.1; ECO 1 SIGNOFF OPEN (slack, electrical, record)
     - 0 / 0
     - +1.648 (top sign-off), +2.046 (partition)
     - +0.033 (top, both modes), +0.175 (partition)
     - 0
     - 0 (no slew pin, no antenna net)
     - 180,046 (top)
     - 2,361 diodes, 40 antenna buffers
