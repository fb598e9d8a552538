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
staging registers on their nets to the same 335 with 227 register pins moved instead of 391, and cut points through an
inverter to 298 cells (``cones.log``)::

    register pins that keep their net: 192 of 425
    cone cells up to registers and ports: 661
    cut points, round 1: 347 candidates, 319 proved
    cut points used: 155, 31 of them through an inverter
    cone cells: 298

The sweep removed 263 to 268 gates of the old cones with their antenna diodes.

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

Global routing counts the untouched wires against its resources(2,659,254 of 2,939,522 left), so the overflow above is
where the touched nets meet the routed top. It lies in the 60 um channel between the bunch-group block and the first
partition (x 1002 to 1064 um, y 1134 to 1470 um), which holds the input stage's BCID registers, the leaves of the
configuration unit's first clock group and the partition register bus. There the old cones had 170 cells and the new
ones 257, with 109 repair buffers. A global route of every net of the ECO's database overflowed 557 times, all in that
channel (the routed top's own global route had none), so the channel is short of tracks for the new logic, and no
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

Not checked
-----------

No trial reached the fill, so none was timed after routing or judged by sign-off.
