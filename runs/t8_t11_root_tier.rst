t8 to t11: the root tier and the repair stage's sink window
===========================================================

Release 1.0 (run r4) missed two clock limits at ss: 3.569 ns at the latest sink against 3.5 ns, and 0.638 ns of skew
outside the groups against 0.6 ns. These trials looked for a design aimed at the cause, the fifth after the trunk with
taps (t4), the tap and root-area rules (t6, r1), the second root tier of t7 and the late-tap trial on r2. All of them
started from r4's databases: the top's placement (``3_place.odb``), r4's partition and its views, eight threads for
the top's flow and four for the partition and the repair stage.

The cause in r4
---------------

Flat timing of r4 at ss, read stage by stage:

* The mux drove 49 pins, 0.179 pF, in 0.624 ns with a 0.471 ns edge. Of the pins, 44 were the first delay cells of
  the taps that wait and five the drivers of the taps that wait for nothing (``log3``, ``log_fifo4``, ``log_sram1``,
  ``log_sram3`` and ``partition4``). The slow edge cost every driver behind the mux about 0.07 ns more.
* The partitions' flops lie 0.804 to 1.076 ns behind the top's leaf buffer at the partition pin, with a mean of
  0.975 ns. The schedule took 0.883 ns from the middle of the timing view, so it placed the partitions 0.09 ns early,
  and their taps came out of routing from 0.176 ns early (``partition3``) to 0.146 ns late (``partition2``) against
  the flat mean of 3.322 ns.
* One register tap (``arbiter4``) came out 0.38 ns early, against 0.10 ns on the global routes, and set the
  earliest sink.

Trials
------

==========  ==========================================================  =========================================
trial       change                                                      result
==========  ==========================================================  =========================================
t8          every waiting tap on ``clkbuf_8`` tier cells as its first   rounds did not settle: flat mean 3.29 ns
            step, created as the schedule needed them                   after legalization, ``partition4`` +0.39,
                                                                        ``log_fifo4`` -0.46 ns; not kept
t9          ``buf_16`` in place of ``clkbuf_16`` in the top's tree      flat mean 3.26 to 3.38 ns after
                                                                        legalization, r4 3.28 to 3.33; not kept
p9          the partition's tree with ``buf_16`` cells, and with        slower: mean flop 1.169 and 1.349 ns
            lighter roots for the clock gates (0.08 pF)                 against 1.072 ns behind a ``clkbuf_16``
                                                                        at the pin; not kept
t10         one ``clkbuf_16`` tier behind the mux for every tap of      flat mean 3.112 ns after legalization,
            three delay cells or more after the first schedule          every free tap within 0.11 ns of it
t11         t10, with the partition's tree scaled to r4's flat timing   see below
            in the schedule, and the repair stage's sink window
e9          the sink window alone, in the repair stage on r4's routed   3.515 ns and 0.642 ns after one pass,
            top                                                         r4 3.569 and 0.638 ns
==========  ==========================================================  =========================================

The dynamic tier of t8 made the first step of a waiting tap the tier cell's delay, about 0.4 ns, so the taps close
to the mean had either no delay or too much, and the rounds went back and forth. The static tier of t10 keeps the
mux for the taps near the mean and puts only those of three cells or more behind it, which then take the tier's delay
out of their own cells. The mux gains about 0.15 ns and the drivers behind it 0.1 ns more from the sharper edge.

Trial t11
---------

Trial t11 ran the tree step, the global route, detailed routing and both passes of the repair stage on r4's placement.
The own clock check at ss, flat with r4's partition:

====================================  ===========  ===========  ===========  ===========  ===========
figure at ss                          r4           t11, routed  first pass   second pass  third pass
====================================  ===========  ===========  ===========  ===========  ===========
flat mean of the free sinks (ns)      3.322        3.002        3.049        3.114        3.114
latest sink (ns)                      3.569        3.426        3.634        3.331        3.331
skew outside the groups (ns)          0.638        0.782        0.938        0.525        0.525
bg_sram offset, target -1.00 (ns)     -1.021 to    -1.158 to    -1.153 to    -1.161 to    -1.161 to
                                      -0.951       -0.955       -0.956       -0.969       -0.969
log_sram offset, target -0.30 (ns)    -0.452 to    -0.366 to    -0.368 to    -0.379 to    -0.379 to
                                      -0.230       -0.110       -0.095       -0.102       -0.102
pins over the slew limit (stage)      0            0            0            4            0
====================================  ===========  ===========  ===========  ===========  ===========

At ff the third pass gives 1.244 ns at the latest sink, 0.182 ns of skew, ``bg_sram`` at -0.442 to -0.371 ns and
``log_sram`` at -0.167 to -0.059 ns against targets of -0.40 and -0.12 ns. Hold at ff after the third pass is
+0.042 ns in the stage's own figure, and setup at ss +1.750 ns.

The latest sink of the routed top was a ``log3`` register behind the tier with no delay cell left, whose tap buffer
drove its leaves in 1.35 ns. The first pass of the repair stage gave that tap's trunk a repeater, with no cell to take
out in return, and the sink moved to 3.634 ns::

    segments of the latest sink (u_log.bank_write_data[16]$_DFFE_PP_/CLK, 3.634 ns): pin and mux 0.516, root tier
    0.499, root driver and trunk 0.494, other 0.572, tap buffer 1.034, leaf buffer 0.520

The repair stage now moves a late tap with no cell off the tier, on the routed top, and the second pass did so for
``log3`` (0.525 to 0.585 ns late) and ``registers3`` (0.306 to 0.320 ns late), and gave ``partition3`` (0.363 ns
early) one cell. The latest sink is then a flop of ``partition4``, a far partition that waits for nothing::

    segments of the latest sink (g_partition[4].u_partition/g_config[23].value[7]$_DFF_PN0_/CLK, 3.331 ns): pin and
    mux 0.549, root driver and trunk 0.638, trunk repeater 0.656, leaf buffer 0.414, partition tree 1.074

Against the late-tap trial on r2, the same sink gained 0.147 ns in the mux and 0.082 ns in the root driver, the two
rows that the tier was aimed at. The second pass's clock changes and antenna reroutes left four pins over the slew
limit (up to 0.030 ns over, on signal nets next to antenna diodes), so the repair stage got a third pass that changes
no clock tap. On t11 it took 7 minutes and left no slew, capacitance or antenna violation.

The trials ran from the scripts of the working tree, not from commits. Trial t11's tree step scaled the partition's
view by 1.10 about its middle, where 667ee51 takes both ends 6% later and the mean at 0.63 of the range (0.971 against
0.973 ns at ss), and its first pass of the repair stage used a window of 0.35 ns ahead and 0.2 ns behind the mean,
with no exit from the tier. Its second pass ran the rules of 667ee51 and its third pass those of 07850b2. The tree step
of run r6 set the same delay cells as t11's, with offsets within 0.007 ns of them on the global routes.

Two faults of the repair stage showed in e9 and were fixed before t11's passes. A delay cell put in after a bypass got
the database handle of the bypassed cell, so the stage took it for an old cell, locked it, and the placement check
stopped on it (DPL-0006). The stage now keeps its snapshot of the cells by name. And the window rule's cell delay is
the median of the tree's delay cells on the extracted routes (0.225 ns on r4, 0.31 ns on t11), where the groups' rule
had used 0.2 ns.

What was not run
----------------

The trials ran no sign-off, and t11's figures are those of the own clock check on the extracted routes of each stage,
with r4's partition. The release run r6, a clean ``make signoff`` of the same scripts with the third pass, builds and
signs off both levels. Run r5 was started at 667ee51, before the third pass, and stopped during the top's flow.
