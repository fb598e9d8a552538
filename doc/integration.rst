Bedale-CTP integration notes
============================

``bedale_ctp`` is a hard block of 3095.80 x 2064.48 um in sky130hd. It holds eight SRAM macros, ``PARTITIONS`` copies
of the hardened ``ctp_partition`` (seven in run r10) and 11,514 standard cells of its own (run r10), and its GDS already
contains the macros' and the partitions' layout. Signals are routed on met1 to met4 and the supply grid ends on met5.
The abstract LEF obstructs met1 to met5 over the whole outline, so the chip routes no wire across the block. The
function is in *Bedale-CTP specification* and every port and register in *Bedale-CTP interface*.

The figures in these notes come from run r10, the release run of release 1.1.1, which ran ``make signoff`` from a
clean checkout of the release commit cb65667, signed off both levels and passed every own check of both. They are of its
routed top after the repair stage and of its partition, except where a section names another run.

Pins
----

Every signal pin sits on the die edge in one of six groups, placed next to the logic it serves. The counts, shapes and
places below are read from the placed database of run r10, and no later stage moves a pin. Coordinates are in um from
the lower left corner of the die, along the edge.

=====  =====  ====  ===========================================================  ==================  =====  ============
side   layer  pins  ports, in order along the edge                               place (um)          pitch  shape (um)
                                                                                                     (um)
=====  =====  ====  ===========================================================  ==================  =====  ============
west   met3   66    ``trig_orbit``, ``trig_bc``, ``trig_in[63]`` to ``[0]``      y 949.62 to         1.36   0.80 x 0.30
                    (upwards)                                                    1038.02
east   met3   96    ``link_data[63]`` to ``[0]``, ``link_busy[31]`` to ``[0]``   y 1027.14 to        1.36   0.80 x 0.30
                    (upwards)                                                    1156.34
north  met2   36    ``cfg_in_ready``, ``cfg_in_valid``, ``cfg_out_ready``,       x 1073.87 to        0.92   0.14 x 0.485
                    ``cfg_out_valid``, ``cfg_in_data[15:0]``,                    1106.07
                    ``cfg_out_data[15:0]`` (eastwards)
north  met2   4     ``rst_core_n``, ``scan_mode``, ``scan_clk``, ``clk_core``    x 1574.35 to        0.92   0.14 x 0.485
                                                                                 1577.11
north  met2   17    ``scan_out[0:7]``, ``scan_in[0:7]``, ``scan_en``             x 1609.31 to        0.92   0.14 x 0.485
                                                                                 1624.03
south  met2   36    ``clk_ro``, ``rst_ro_n``, ``log_ready``, ``log_valid``,      x 1534.79 to        0.92   0.14 x 0.485
                    ``log_data[31:0]`` (eastwards)                               1566.99
=====  =====  ====  ===========================================================  ==================  =====  ============

That makes 66 pins on met3 at the west edge, 96 on met3 at the east edge, 57 on met2 at the north edge and 36 on met2
at the south edge, 255 in all. Each group is packed at the minimum pitch of its layer, so the chip's wires fan out
from a short stretch of edge (88 um for the 66 trigger pins). The supply pins are listed under *Power*.

Every port is registered next to its pins, and no output is driven by logic after its register. The LEF carries
antenna areas for the chip's antenna check, written so that a check of the chip's wires against them is the stricter
one: on each input pin, the smallest gate that the pin reaches inside the block, less the gate area that the block's
own wires to it use up on the pin's layer and above (their side area over the layer's ratio limit), less a tenth
(``ANTENNAGATEAREA``); on an output pin, its driver's diffusion (``ANTENNADIFFAREA``) only where the block's wires
to the pin stay on the pin's layer and below, since a driver joined only through a higher layer does not protect the
chip's wires on the pin's layer. The chip's own antenna check on its GDS, flat through this block, is the final word.

Clocks
------

=============  ===========  ================================================================================
clock          period       source and use
=============  ===========  ================================================================================
``clk_core``   12.475 ns    from the jitter cleaner, twice the bunch clock
``clk_ro``     16.0 ns      from the readout serializer, asynchronous to ``clk_core``
``scan_clk``   50 ns        scan shift only; drives both trees when ``scan_mode`` is high
=============  ===========  ================================================================================

Two modes are signed off. In ``func`` mode ``scan_mode`` and ``scan_en`` are low. In ``shift`` mode ``scan_mode`` and
``scan_en`` are high and ``scan_clk`` clocks every flop. ``scan_mode`` must be static in both. Scan capture is not
signed off.

The ``clk_core`` tree is a trunk with taps, built by our own scripts (*Bedale-CTP specification*, *Clock tree and
scheduled skew*). The test clock mux (``mux2_8``) stands next to the pin in the middle of the north edge, and every
tap has a ``clkbuf_16`` driver there, which drives the tap's trunk wire on met3 and met4 with a repeater where the wire
would load it with more than 0.42 pF. Below the trunk a tap has a tap buffer and leaf buffers. Delay cells
(``clkbuf_2``) hold the taps back to the flat mean, except the SRAM groups, which are scheduled early on purpose (see
*Offset schedule and hold buffers*). The taps that wait three delay cells or more hang on a root tier, one
``clkbuf_16`` behind the mux, so that the mux drives only the taps near the mean. The repair stage on the routed top
keeps every sink outside the groups from 0.3 ns ahead of the flat mean to 0.25 ns behind it. Each partition's clock
pin is a tap of its own, and the partition's own tree follows it. The ``clk_ro`` tree is built by the flow's tree step
from its pin on the south edge. ``scan_clk`` enters both trees through the test clock muxes.

The insertion delays below are of run r10. The late arrivals are from our own flat timing of both levels, over the
registers and partition flops outside the scheduled groups. The mean arrival is sign-off's. It lies midway between
early and late arrival, averaged over the top's registers, and it is the reference of the port budgets.

=============  =================  ==============================  ==============================  ====================
clock pin      place              late arrival at ss_100C_1v60,    late arrival at ff_n40C_1v95,    mean arrival, ss / ff
                                  mean (range)                     mean (range)
=============  =================  ==============================  ==============================  ====================
``clk_core``   north, x 1577.11   3.071 ns (2.779 to 3.311)       1.146 ns (1.050 to 1.221)       2.869 / 1.073 ns
``clk_ro``     south, x 1534.79   not measured                    not measured                    2.087 / 0.736 ns
``scan_clk``   north, x 1576.19   not measured                    not measured                    3.235 / 1.198 ns
                                                                                                  (shift mode)
=============  =================  ==============================  ==============================  ====================

The chip's own flops that talk to the block should be clocked when the block's registers are, so the chip's tree has
to deliver ``clk_core`` to the block's pin early by the block's insertion, about 2.9 ns at ss and 1.1 ns at ff. The
latest ``clk_core`` sink at ss (3.311 ns, a flop of ``g_partition[4]``, the partition furthest from the pin) is
within the 3.5 ns limit of the specification, and the skew outside the groups (0.532 ns) within its 0.6 ns limit. The
latest top register is a log FIFO entry, at 3.296 ns.

Port budgets
------------

The budgets are the external delays of the sign-off constraints. Each input is driven by a ``sky130_fd_sc_hd__buf_4``
and each output drives 10 fF. Every clock has 0.37 ns of setup and 0.05 ns of hold uncertainty, and cells and wires
take a 5% derate, early and late (10% on the SRAMs).

==========  =====================================================  ==========  =============  =============
side        ports                                                  clock       input, max /   output, max /
                                                                               min (ns)       min (ns)
==========  =====================================================  ==========  =============  =============
west        ``trig_in``, ``trig_orbit``, ``trig_bc``               clk_core    5.6 / 0        none
east        ``link_busy`` in, ``link_data`` out (65% of a cycle)   clk_core    8.109 / 0      8.109 / 0
north       ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``   clk_core    5.0 / 0        5.0 / 0
            in, ``cfg_in_ready``, ``cfg_out_data``,
            ``cfg_out_valid`` out
south       ``log_ready`` in, ``log_data``, ``log_valid`` out      clk_ro      6.4 / 0        6.4 / 0
north       ``scan_in[6:0]``, ``scan_out[6:0]``, in ``func``       clk_core    5.0 / 0        5.0 / 0
north       ``scan_in[7]``, ``scan_out[7]``, in ``func``           clk_ro      5.0 / 0        5.0 / 0
all         every data port, in ``shift``                          scan_clk    20.0 / 0       20.0 / 0
==========  =====================================================  ==========  =============  =============

``trig_in`` must be held for the whole crossing, and ``trig_bc`` must be high in exactly every second core cycle. The
resets are asynchronous and reach only their synchronizers. Inside the block each is bounded to 6.0 ns from its
pin, without clock latency, and has no hold check.

Every delay counts from the mean clock arrival at the block's registers, not from the clock pin. For example, data on
``trig_in`` launched by a chip flop whose clock edge comes with the block's mean arrival (2.869 ns after the edge at
the ``clk_core`` pin at ss, run r10) must reach the pin within 5.6 ns of that edge, and must not change before it. A
chip that balances its tree to the block's register mean, as above, gets the budgets as they are.

The Liberty views give the port checks against the clock pin and carry the tree as clock-tree-path arcs, so the chip's
timing with the views needs no reference point. The budgets must not be read as counting from the pin. On views built
from the databases of run r10, the hold check of ``trig_in[0]`` at ss wants its data to stay 1.967 ns past the
``clk_core`` edge (rising pin; 1.875 ns for a falling one), counted from the ideal edge ahead of the clock pin's
driving cell, which a minimum input delay of 0 counted from the pin would miss. At ff it is 0.818 ns (``make
views-check``, r10).

Power
-----

The block has one supply pair: ``VDD`` and ``VSS`` at the pins, ``VPWR`` and ``VGND`` on the cells and ``vccd1`` and
``vssd1`` on the SRAMs, all joined in the grid. Met5 straps run from the west to the east die edge, and each strap end
is a supply pin (run r10's placed database; the grid is built at the floorplan):

=====  ====  =======================  ==================================================================
net    pins  layer and shape          place
=====  ====  =======================  ==================================================================
VDD    150   met5, 1.6 x 1.6 um       75 on each of the west and east edges, y 38.08 to 2050.88 um,
                                      every 27.2 um
VSS    150   met5, 1.6 x 1.6 um       75 on each of the west and east edges, y 24.48 to 2037.28 um,
                                      every 27.2 um
=====  ====  =======================  ==================================================================

The chip's grid must continue every strap at both edges. The static IR-drop analysis of sign-off feeds the block at
exactly these points, one source 0.5 um inside the edge at each strap end, and no supply enters anywhere else. The
3% static drop per rail is shared between the levels: 2% inside the top and 1% inside each partition, with each SRAM
taken at 5 mW. Sign-off of run r10 gave a power of 97.45 mW at tt, 72.64 mW of it in the SRAM and partition views,
and a static drop of 0.26% (4.77 mV).

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain. Each
must be at least 200 ns long, and either may be asserted alone or with the other at any time. In ``scan_mode`` the
synchronizers are bypassed, and while shifting the tester holds both resets released.

==============  ===================================  ==============================  ===================================
reset           clears                               while active                    records lost, this reset alone
==============  ===================================  ==============================  ===================================
``rst_core_n``  decision pipeline, partitions,       ``cfg_in_ready`` and            every record in the log and the
                arbiter, command queue,              ``cfg_out_valid`` low, every    FIFO and the decisions in the
                configuration unit, registers and    link word idle                  pipeline; a record already in the
                the log; the bunch-group table is                                    readout's output register, and one
                left undefined                                                       that the readout takes from the
                                                                                     FIFO before it sees the reset (two
                                                                                     ``clk_ro`` cycles), are sent whole
``rst_ro_n``    read side of the log FIFO and the    ``log_valid`` low               the record in the output register,
                readout's output register                                            even if partly sent, and the records
                                                                                     in the FIFO; the log's records are
                                                                                     read out afterwards, in order
==============  ===================================  ==============================  ===================================

The outputs stay as listed until the reset's synchronizer releases. Each reset also clears the other domain's side of
the log FIFO, and with both resets asserted everything is lost. After either reset the readout continues with whole
records in write order. The 200 ns cover the remote reset's crossing into the other domain (up to three cycles of the
slower clock, 48 ns) and the four ``clk_ro`` cycles of the pointer synchronizers (64 ns).

Scan
----

The block has eight chains from ``scan_in[c]`` to ``scan_out[c]``, stitched by location after placement. Each clock has
chains of its own, so no chain needs a lockup latch. Each core chain holds one partition, which enters the chain behind
its select register (``u_config.reg_select[p]``). Every chain shifts on ``scan_clk`` (50 ns) with ``scan_mode`` and
``scan_en`` high, and a load takes 1,184 cycles. The lengths and order below are of the chains stitched at placement
at seven partitions, and the scan shift simulation of run r10's final netlist gave the same lengths.

=====  ============  =====  ==================  ==========================================================
chain  tree          flops  partition           order
=====  ============  =====  ==================  ==========================================================
0      ``clk_core``  1,184  ``g_partition[4]``  318 top flops, the partition (865 flops), 1 top flop
1      ``clk_core``  1,184  ``g_partition[5]``  250 top flops, the partition, 69 top flops
2      ``clk_core``  1,184  ``g_partition[6]``  select register, the partition, 318 top flops
3      ``clk_core``  1,184  ``g_partition[0]``  select register, the partition, 318 top flops
4      ``clk_core``  1,184  ``g_partition[1]``  select register, the partition, 318 top flops
5      ``clk_core``  1,183  ``g_partition[2]``  select register, the partition, 317 top flops
6      ``clk_core``  1,183  ``g_partition[3]``  select register, the partition, 317 top flops
7      ``clk_ro``    152    none                the FIFO read side and the readout
=====  ============  =====  ==================  ==========================================================

In shift mode ``scan_en`` holds the SRAMs' chip selects off, so shifting never writes the bunch-group table or the log.

Configuration host
------------------

The host talks to the block through CRC-protected packets on ``cfg_in`` and gets one answer for every packet on
``cfg_out`` (*Bedale-CTP specification*, *Configuration*). The host must keep these rules:

=================================================  ==================================================================
situation                                          rule
=================================================  ==================================================================
after every ``rst_core_n``                         reload the whole bunch-group table before enabling any trigger
                                                   type, because the reset leaves the table undefined
changing a table entry that is in use              only while the trigger types that use it are disabled
inside a packet                                    never leave ``cfg_in_valid`` low for 64 cycles, or the packet is
                                                   abandoned and answered as cut short
after a bad header, a bad length or a CRC error    keep ``cfg_in_valid`` low for 64 consecutive cycles and take the
                                                   answer before the next packet; words sent before the gap are
                                                   discarded
queueing a broadcast command                       write ``CMD_TIME``, then ``CMD_PUSH``
a packet in flight at ``rst_core_n``               expect no answer, and a waiting answer is dropped;
                                                   ``cfg_in_ready`` rises in the first cycle after the reset's
                                                   synchronizer releases
setting the BCID of the orbit strobe (ECO 1)       write ``BCID_OFFSET`` (0x0009), which unlocks the BCID; no
                                                   crossing is accepted from the write until two crossings after the
                                                   next strobe; a write packet across 0x0009 also writes it, where
                                                   release 1.1.1 ignores that word
=================================================  ==================================================================

A table write takes two configuration slots and a table read three, so a table write runs at one entry per two
crossings and a table read at one entry per three crossings. The flow control (``cfg_in_ready``) paces the host, and
nothing is lost while the host stalls ``cfg_out_ready``. A register write takes effect at a crossing boundary that the
host cannot choose.

Offset schedule and hold buffers
--------------------------------

``make signoff`` and ``make own-checks`` write the offset schedule and hold-buffer tables of their run to
``build/own/handoff.rst``. The tables below are those of the release run r10.

The SRAM groups take their clock early by design. Each group's target is an offset of its mean arrival from the mean
of the registers outside the groups, and every sink of the group must lie within 0.25 ns of the target and within
1.5 ns of the register mean. The register mean was 3.071 ns at ss and 1.146 ns at ff. Latencies and offsets are in ns.

.. table:: Offset schedule, release run r10

   ========  ============  =====  ==============  ================  =============  ===============  ========================  =============  ==============
   group     corner        sinks  target latency  achieved latency  target offset  achieved offset  offset range (spread)     within 1.5 ns  within 0.25 ns
                                                                                                                              of the mean    of target
   ========  ============  =====  ==============  ================  =============  ===============  ========================  =============  ==============
   bg_sram   ss_100C_1v60  36     2.071           2.070             -1.000         -1.001           -1.114 to -0.952 (0.162)  PASS           PASS
   log_sram  ss_100C_1v60  132    2.771           2.790             -0.300         -0.281           -0.412 to -0.209 (0.203)  PASS           PASS
   bg_sram   ff_n40C_1v95  36     0.746           0.765             -0.400         -0.381           -0.420 to -0.362 (0.058)  PASS           PASS
   log_sram  ff_n40C_1v95  132    1.026           1.030             -0.120         -0.117           -0.179 to -0.080 (0.099)  PASS           PASS
   ========  ============  =====  ==============  ================  =============  ===============  ========================  =============  ==============

Every group meets its target at both corners. The east port registers carry no offset. In run r10 none of the 84 is in
a group, and the furthest is 0.076 ns from the register mean at ss and 0.031 ns at ff, against a limit of 0.3 ns.

Hold buffers are the cells that hold repair inserted and the delay cells, and the standard-cell area leaves out the
SRAMs, antenna diodes, taps, decaps and fill. The flat row counts the top's own cells and seven copies of the partition.

.. table:: Hold-buffer area, release run r10

   ======================================  ============  ======================  ======  ========================  =====  ========
   level                                   hold buffers  hold-buffer area (um2)  cells   standard-cell area (um2)  share  under 8%
   ======================================  ============  ======================  ======  ========================  =====  ========
   ``ctp_partition``                       2             37.5                    3,905   55,829.8                  0.07%  PASS
   ``bedale_ctp``, own cells               186           1,834.3                 11,514  174,138.3                 1.05%  PASS
   flat, ``bedale_ctp`` and 7 partitions   200           2,097.1                 38,849  564,946.9                 0.37%  PASS
   ======================================  ============  ======================  ======  ========================  =====  ========

Views
-----

``make views`` builds the hand-off views in ``build/views`` from the top's final database, the output of the repair
stage on the routed top. The views are built for each release and never committed.

====================================  ===========================================================================
file                                  content
====================================  ===========================================================================
``bedale_ctp.gds``                    the final layout, with the SRAMs' and partitions' layout merged in
``bedale_ctp.lef``                    abstract with the pins, the met1 to met5 obstruction over the outline and
                                      each pin's antenna areas (see *Pins*)
``bedale_ctp_slow.lib``,              timing view for late (max) analysis at ss, tt and ff
``bedale_ctp_typ.lib``,
``bedale_ctp_fast.lib``
``bedale_ctp_slow_early.lib``,        timing view for early (min) analysis at ss, tt and ff
``bedale_ctp_typ_early.lib``,
``bedale_ctp_fast_early.lib``
``bedale_ctp.v``                      the final netlist
``bedale_ctp_<corner>.spef``          parasitics at ss (max RC), ff (min RC) and tt (nominal)
``bedale_ctp.func.sdc``,              the sign-off constraints of both modes
``bedale_ctp.shift.sdc``
====================================  ===========================================================================

Each corner's pair of Liberty views is written in an OpenROAD session of its own, from the corner's SPEF of the views
and the ``func`` constraints with the clocks propagated. A corner's late view must be read as the library for late
analysis and its early view as the library for early analysis (``read_liberty -max`` and ``read_liberty -min`` in
OpenSTA). The two differ only in their clock-to-output delays.

The views are meant to be timed like a flat block, under the chip's ``set_timing_derate`` of 5% on cells and wires.
Their delays are therefore written without derates, and the chip derates them as it derates any other cell. Setup
and hold values are not derated by the chip, so they carry the block's own derates, 5% on cells and wires and 10% on
the SRAMs. Every arc counts from the pin, after the chip's driver. The constraints' driving cell
(``sky130_fd_sc_hd__buf_4``) is kept on every input while the block is timed, including the clock pins, and its delay
into the pin's capacitance is then taken off each arc, since the chip's timer adds that delay itself. The
clock-to-output delays are set to those of flat timing at the constraints' load of 10 fF. At ss the driver takes
0.032 ns early and 0.035 ns late into ``clk_core`` and 0.454 and 0.501 ns into ``clk_ro``, whose pin carries 0.146 pF
(run r10's views).

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` times one port of each interface at ss and ff, once on the Liberty views in a wrapper that
instantiates the block with the ``func`` constraints, and once flat on the views' netlist and SPEF with the partition's
netlist and SPEF from the own checks. For an input it compares the setup and hold required times at the pin, and for
an output the late and early arrival at the pin after the clock edge, each for a rising and a falling pin. That makes
48 rows. A row fails when the view is optimistic by more than 1 ps, that is a later setup or earlier hold required time
or a shorter late or longer early arrival than flat timing. The check also fails when a file is missing, a report
cannot be read or a path is not found.

===================  =========  ========  ===========
port                 side       clock     checks
===================  =========  ========  ===========
``trig_in[0]``       west in    clk_core  setup, hold
``link_busy[0]``     east in    clk_core  setup, hold
``link_data[0]``     east out   clk_core  late, early
``cfg_in_data[0]``   north in   clk_core  setup, hold
``cfg_out_data[0]``  north out  clk_core  late, early
``log_data[0]``      south out  clk_ro    late, early
===================  =========  ========  ===========

The check was seen to fail on a copy of a run's views in which every value of the rising clock-to-output delay of
``link_data[0]`` in the late ss view was 0.05 ns shorter: it failed on that row alone and ended with ``FAIL  views
check: 1 of 48 rows optimistic by more than 0.001 ns, 0 rows without figures`` (record *v1: the hand-off views'
writer*, which also gives how views written without the constraints' derates were up to 0.276 ns optimistic).

On the views of run r10 the check passed all 48 rows, with 0.6 ps as the largest optimism (the setup of ``link_busy[0]`` at ss, falling pin).
``make views`` took 1 min 55 s and ``make views-check`` 42 s. The partition views inside the top's views are
those of the same run, and none of the checked ports reaches a partition. The typical corner's views are written but
not checked. The partition's own abstracts, which the top's flow and sign-off read, are written by the flow's
``write_timing_model`` and carry no derate. Their clock tree lies about 6% below flat timing at ss (the top's clock
schedule scales them for that), and the flat timing of the own checks, which reads the partition's netlist, is what
covers the paths across its edge.

Limits of the sign-off
----------------------

Both levels are signed off. Sign-off of run r10 ended SIGNOFF PASS for ``ctp_partition`` (29 checks) and for
``bedale_ctp`` (31 checks, DRC, LVS, equivalence, antenna, electrical and slack among them), ``signoff run --release``
passed at both levels, every own check passed, and ``signoff/pending`` holds rows of ECO 1's level only. Sign-off does
not judge the flat clock insertion at every sink, the skew outside the groups, the offset schedule, the SRAM read-data
hold, the hold-buffer share or the scan shift; the own checks do, and their figures are in these notes. Sign-off's
antenna check reads each SRAM and partition through its LEF alone; the own check on the top's GDS, flat through them,
found no component over its limit (the largest at 0.998 of it, a top net on met1), and among the components whose
top wires reach a gate inside a partition the largest at 0.917 (``net11707`` on met3, the input ``busy_in[15]`` of
``g_partition[1]``). The top's sign-off times the partitions through their own timing views, whose setup and hold
values carry no internal derate; the own flat timing reads the partition's netlist and parasitics, and gives on the
paths across the partitions' edge a setup slack of +4.348 ns at ss and a hold slack of +1.233 ns at ff in the
``func`` mode and +0.168 ns in the ``shift`` mode (run r10). Sign-off's DRC treats the SRAMs and the partition as
black boxes inside the top (the partition passed its own DRC), and it does not check density.

The SRAMs have only a typical Liberty view, which the constraints derate by 10% at every corner. Every figure that rests
on the SRAMs is therefore an estimate: the setup and hold of the paths into and out of the macros, the read-data hold
of the capture registers, the SRAMs' clock-pin loads in the schedule, and the power and IR drop, which take each SRAM
at 5 mW.
