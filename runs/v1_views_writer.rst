v1: the hand-off views' writer
==============================

The views that ``make views`` built up to run r4 were written by ``write_timing_model`` alone. This record gives how
far they were optimistic, why, and the check and writer that replaced them (commit 8c19a22). It was moved here from
the integration notes, which give the views as they are now built.

The views that ``make views`` built in run r4 gave ``trig_in[0]`` a setup required time at ss of 13.800 ns at the pin,
against 13.666 ns in flat timing, so the view was 0.134 ns optimistic. The flat path captures at
``u_input_stage.trig_q[0]`` with a clock latency of 2.998 ns (early, derated), a setup time of 0.685 ns and 0.752 ns of
data path from the pin (late, derated). The view's setup value for a falling pin was -1.665 ns.

The cause is that ``write_timing_model`` sets the constraints' derates aside while it times the block, so the r4 views
were timed without derates. The writer also dropped the clock pins' driving cell and kept that of the data pins. For
this path the 0.134 ns is made up as follows.

=======================================================================  ======
effect on the required time of ``trig_in[0]`` at ss                      ns
=======================================================================  ======
clock tree to the register without its 5% early derate (5% of 3.123 ns)  +0.156
data path without its 5% late derate (5% of 0.716 ns)                    +0.036
driving cell of ``trig_in[0]`` counted into the setup value              -0.033
clock pin without a driving cell, so the mux saw an ideal edge           -0.025
total                                                                    +0.134
=======================================================================  ======

The same causes made the r4 views' hold required times 0.09 to 0.28 ns optimistic, and the late clock-to-output
delays 0.01 to 0.03 ns short on ``clk_core`` and up to 0.26 ns short on ``clk_ro``, where the ideal edge hid most of
the driver's slow edge into 0.146 pF. Flat timing also spreads a clock-to-output delay wider than the derates alone.
At ss the early delay of ``log_data[0]`` is 4 ps shorter than its late delay scaled from 1.05 to 0.95, because the
early edge out of the ``clk_ro`` mux is faster, and a single Liberty arc cannot hold both. That is why each corner now
has a late and an early view.

The fixed writer times the block twice. The first model, without derates, gives the form of every arc and the load
tables of the outputs. The second is timed on an SDF of the block's own delays, early-derated as minimum and
late-derated as maximum. It gives the setup and hold values, and on the same delays each output's early and late
delay at the constraints' load sets the level of its tables in the early and late view. The driver delays are
measured with each input net lumped as the chip's timer sees it, and taken off. The writer now also reads the views'
own SPEF, where it used to extract the block with the platform's via resistances instead of the PDK's. The effect of
that change alone was not measured. The views of run r4 were rebuilt with the fixed writer, in a work folder and from r4's final
databases (top and partition), and ``make views-check`` passed all 48 rows. The largest remaining optimism is 0.6 ps,
on the setup of ``link_busy[0]`` at ss. The table gives the worse edge of each row at both corners, with the figure of
r4's own views for the same edge.

.. table:: View against flat timing, databases of run r4 (ns)

   ===================  =====  ============  ====  =======  =============  ========  ========  =========
   port                 check  corner        edge  flat     rebuilt view   optimism  r4 view   r4
                                                                                               optimism
   ===================  =====  ============  ====  =======  =============  ========  ========  =========
   ``trig_in[0]``       setup  ss_100C_1v60  fall  13.6662  13.6663        +0.0001   13.800    +0.134
   ``trig_in[0]``       setup  ff_n40C_1v95  fall  12.7881  12.7881        +0.0001   12.839    +0.051
   ``trig_in[0]``       hold   ss_100C_1v60  rise  2.3832   2.3829         +0.0003   2.125     +0.258
   ``trig_in[0]``       hold   ff_n40C_1v95  rise  0.9681   0.9679         +0.0002   0.874     +0.094
   ``link_busy[0]``     setup  ss_100C_1v60  fall  12.9585  12.9591        +0.0006   13.135    +0.177
   ``link_busy[0]``     setup  ff_n40C_1v95  fall  12.5729  12.5732        +0.0003   12.636    +0.064
   ``link_busy[0]``     hold   ss_100C_1v60  rise  1.9249   1.9250         -0.0001   1.666     +0.259
   ``link_busy[0]``     hold   ff_n40C_1v95  rise  0.7919   0.7919         +0.0000   0.697     +0.094
   ``link_data[0]``     late   ss_100C_1v60  rise  4.4279   4.4279         +0.0000   4.400     +0.028
   ``link_data[0]``     late   ff_n40C_1v95  rise  1.5828   1.5828         +0.0000   1.574     +0.009
   ``link_data[0]``     early  ss_100C_1v60  rise  4.0057   4.0057         +0.0000   3.981     -0.025
   ``link_data[0]``     early  ff_n40C_1v95  rise  1.4320   1.4320         +0.0000   1.424     -0.008
   ``cfg_in_data[0]``   setup  ss_100C_1v60  fall  12.4023  12.4027        +0.0004   12.600    +0.197
   ``cfg_in_data[0]``   setup  ff_n40C_1v95  fall  12.3880  12.3881        +0.0002   12.458    +0.070
   ``cfg_in_data[0]``   hold   ss_100C_1v60  rise  1.3512   1.3512         +0.0001   1.076     +0.276
   ``cfg_in_data[0]``   hold   ff_n40C_1v95  rise  0.5924   0.5923         +0.0001   0.494     +0.099
   ``cfg_out_data[0]``  late   ss_100C_1v60  rise  4.6964   4.6964         +0.0000   4.670     +0.027
   ``cfg_out_data[0]``  late   ff_n40C_1v95  rise  1.6749   1.6749         +0.0000   1.667     +0.008
   ``cfg_out_data[0]``  early  ss_100C_1v60  rise  4.2485   4.2486         -0.0000   4.225     -0.024
   ``cfg_out_data[0]``  early  ff_n40C_1v95  rise  1.5153   1.5153         +0.0000   1.509     -0.007
   ``log_data[0]``      late   ss_100C_1v60  rise  3.6715   3.6715         +0.0000   3.416     +0.256
   ``log_data[0]``      late   ff_n40C_1v95  rise  1.2528   1.2528         +0.0000   1.202     +0.051
   ``log_data[0]``      early  ss_100C_1v60  rise  3.3178   3.3178         +0.0000   3.090     -0.227
   ``log_data[0]``      early  ff_n40C_1v95  rise  1.1325   1.1325         -0.0000   1.088     -0.045
   ===================  =====  ============  ====  =======  =============  ========  ========  =========

Setup and hold are required times at the pin and late and early are arrivals at the pin, all from the ideal clock
edge ahead of the clock pin's driving cell. Optimism is positive where the view promises more than flat timing. The r4 figures come from the r4
views with one library per corner, read for both late and early analysis, as they were built.

The check was seen to fail on a copy of the rebuilt views in which every value of the rising clock-to-output delay
of ``link_data[0]`` in the late ss view was 0.05 ns shorter. ``make views-check`` on the copy failed on that row alone
(4.3754 ns in the view against 4.4279 ns flat, optimistic by 0.0525 ns) and ended with ``FAIL  views check: 1 of 48
rows optimistic by more than 0.001 ns, 0 rows without figures``. It also failed on r4's own views, which have no early
Liberty files, and on a copy without the setup arc of ``trig_in[0]`` at ff, where two rows had no path.

The same check passed all 48 rows on the views of run r6 (commit 07850b2) and on those of the release run r7 (commit
7547c69), which ``make views`` built with the new writer in each run's clone, with 0.6 ps as the largest optimism in
both (the setup of ``link_busy[0]`` at ss, falling pin, in r7). ``make views`` took 1 min 45 s and ``make
views-check`` 31 s on r7.
