Bedale-CTP design review
========================

The plan was checked against the requirements before design work. Each finding below was shown with a failing case,
and the plan was fixed before the specification was written. A second reading of the plan and the requirements added
five more cases (R9 to R13), a check of the top's clock trunk and its budget seven more (R14 to R20), and a reading
of the root tier, the new clock budget and the repair stage's sink window against the requirements nine more (R21 to
R29), before run r5 was built. Run r6 added one more (R30). ECO 1 (the BCID offset) and its plan were read against
the requirements before the ECO was built, which added nine more (R31 to R39). The bench
runs named below are tests of the top-level testbench (``+test=NAME``), and the whole bench passed in the top's
sign-off of runs r4 and r7.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port 0 of each SRAM has pins on two faces. With the bunch-group block flush with the west core edge, the clock,
       chip select, write enable and high address pins of the two west macros touch the boundary and can't be
       routed, and the log block's tied port-1 pins land on the east and south edges.
     - high
     - Each 2 x 2 block is mirrored so that every port-0 pin faces the inner channel (upper left FN, upper right N,
       lower left S, lower right FS), with a strip of at least 20 um to the core edge for the port-1 tie-offs.
     - ``scripts/check_floorplan.tcl`` on the placed top (orientation and pin faces), and sign-off's routing and macros
       checks on the routed top of run t3 (no open, no short, every SRAM pin reached).
   * - R2
     - A reset of one domain alone left the drain and the readout counting words independently, so every later record
       came out two words shifted.
     - high
     - The FIFO carries whole 128-bit records, the readout sends from a four-word register that only ``rst_ro_n``
       clears, either reset clears both FIFO sides, and the specification lists the records each reset loses.
     - bench runs ``core_reset``, ``ro_reset`` and ``reset_sweep``: every record after a reset is whole and in write
       order; after a readout reset the lost ones are the oldest, and after a core reset at most one record from
       before it, the next in write order, starts after the reset.
   * - R3
     - With ``log_ready`` held low, the busy bit reached the partitions two or three crossings after the threshold, and
       a threshold of 511 or more dropped records whose accepts had gone out. A partition could also mask it off.
     - high
     - Log busy is unmaskable and vetoes every partition. The threshold is 510, from one crossing in flight and one
       crossing of margin, and there is no overflow path.
     - bench run ``log_full``: every accept on the link has its record, the fill never exceeds 511, and the fill and
       the veto match the model on every crossing.
   * - R4
     - A header with length 20, or a packet cut after its first data word, made later words parse as headers, so the
       host got no answer or answers to the wrong packet.
     - medium
     - The receiver expects a header after reset, answers a bad header, a bad length or a CRC error once and
       discards until a 64-cycle gap, and answers a packet that stops for 64 cycles as cut short.
     - bench run ``config`` (bad length, bad CRC, bad header, cut short, bad address, each followed by a good packet)
       and ``core_reset`` (reset in mid-packet, then a packet in the first cycle after the reset).
   * - R5
     - The bunch-group read for a crossing is issued before its orbit strobe is seen, so after a core reset alone or a
       glitched strobe the crossings at the strobe were decided with the wrong entries.
     - medium
     - The BCID locks to the first strobe, and until then, and for the two crossings at a strobe at the wrong count,
       the bunch-group byte is zero and a sticky error flag is set.
     - bench run ``orbit``: a strobe at an unexpected count and the lock after a core reset, with no accept on the
       affected crossings and the error flag read back.
   * - R6
     - A command write takes several words, so commands arrived far slower than slot 1 freed up, the queue never
       held more than one entry, and its queue-full logic could not be reached.
     - medium
     - Each command carries the BCID of its crossing or the next-free-slot flag, and waits at the head for it, so
       the queue fills and a push to a full queue is refused.
     - bench run ``commands``: 17 commands for a later BCID with the 17th refused, and commands due in crossings
       with accepts in slot 0.
   * - R7
     - Sizing the top's core from cell area alone gave 45.1%, but counting the partition blocks at their full
       outline gave 51.5%.
     - medium
     - Each level starts at 45%, counting macros and partition blocks at their full outline, and the outline is fixed
       from synthesis at RTL freeze.
     - ``scripts/check_floorplan.tcl`` (utilization of each level from the placed database).
   * - R8
     - An offset on the accept loop cancels, because launch and capture lie in the same group, and an offset on the
       partition's S4 registers fails its port-register check.
     - medium
     - No offset on the loop. It closes in the RTL with the veto computed ahead for both outcomes. The scheduled groups
       are the early macro clocks only.
     - placed timing of the partition at ss (runs p1 to p4), and the offset schedule of ``scripts/clock_report.tcl``
       on the routed top. In run t3 ``bg_sram`` met its targets at ss and ff and ``log_sram`` missed them. In run r1
       ``bg_sram`` missed its ss target by 0.017 ns, and in run r4 both groups meet their targets at ss and ff.
   * - R9
     - A macro clocked 1.5 ns early starts its next access 1.5 ns before its capture register samples, and its model
       makes the read data unknown 1 ns after that edge, so the capture takes corrupted data. The Liberty view has no
       arc that shows it, and zero-skew simulation passes.
     - high
     - The capture registers belong to their macro's early group, and our own script checks the read-data hold
       against the macro's next rising edge on the final layout at ss and ff.
     - ``clock_split.tcl`` puts each bank's capture registers in its macro's group, and ``scripts/clock_report.tcl``
       measured the read-data hold on the routed top of run t3: at least +0.542 ns at ss and +0.777 ns at ff.
   * - R10
     - A core reset that clears the write pointer at once lets the read side see a moved pointer before it sees the
       reset, and load a stale record. A read pointer cleared asynchronously can load a torn record.
     - high
     - The remote reset is synchronized with a synchronous assert, blocks loads and pops before the local pointer is
       cleared, and the pointer synchronizers are two flops longer than the reset's.
     - bench runs ``ro_reset`` and ``reset_sweep`` (resets placed in every cycle of the ``clk_ro`` phase).
       Sign-off's crossing check passed on the routed top of run t3 (Gray pointers, FIFO records and resets).
   * - R11
     - A corrupted length made the receiver answer early while the host still sent words, with ``cfg_in_ready`` low
       until the answer was taken and the host not reading it, so the port deadlocked.
     - medium
     - ``cfg_in_ready`` stays high while discarding, even with the answer waiting, and falls after the 64-cycle gap
       until the answer is taken.
     - bench run ``config``: a 12-word write whose header says 4, with the host sending the whole packet before it
       reads the answer.
   * - R12
     - A command with BCID 3600 never left the head of the queue. Two commands due in one crossing with an accept in
       slot 0 left the second one to wait an orbit or to go out late, depending on the reader.
     - medium
     - A BCID above 3563 is refused with the status bad value. Each entry becomes due at its crossing, a due head
       leaves in the next free slot, and a late command sets a sticky flag.
     - bench run ``commands`` (the specification's example of A, B and C, and a BCID of 3600).
   * - R13
     - A core reset asserted near a macro clock edge can change the macro's inputs inside its setup and hold window and
       corrupt a table entry, while a host could assume that the table survives the reset.
     - medium
     - The specification states that ``rst_core_n`` leaves the whole table undefined and that the host reloads it
       before enabling a trigger type. The reference model randomizes the table at every core reset.
     - bench runs ``core_reset`` and ``orbit`` (the table is reloaded after each core reset, and the model's random
       table would show any use of stale entries).
   * - R14
     - The top's clock plan priced a ``clkbuf_16`` stage at 0.3 ns plus 0.9 ns per pF, from a sharp input edge and
       without wire resistance. From the ss tables with each stage's real input edge, a register tap takes about
       3.15 ns, not 2.5 ns, and the far taps set the flat mean above 3.2 ns.
     - high
     - The budget in the specification (*Clock tree and scheduled skew*) is rebuilt from the tables with input edges.
       Stage loads are cut (tap buffers 0.32 pF, leaves 0.12 pF), and the far taps' trunks carry no more than one
       repeater. The limit of 3.5 ns stays open where the measured figure misses it.
     - own check ``clock-bedale_ctp-ss_100C_1v60`` (flat insertion at every sink) on the routed top. It failed in run t4
       (3.620 ns), in run r1 (3.862 ns) and in run r4 (3.569 ns), and stays an open item.
   * - R15
     - Leaves of 0.18 pF give clock-pin edges of 0.195 ns at tt, against sign-off's 150 ps.
     - high
     - Leaves take 0.12 pF at most (0.137 ns at tt).
     - sign-off's clocks check (clock-pin slew at tt) on the routed top. Run t4 left 17 clock pins over 150 ps, and
       in runs r1 and r4 every clock pin is within it.
   * - R16
     - The schedule timed each partition from its view's latest flop at an ideal pin edge, while the top delivers a
       0.5 to 0.6 ns edge, so the partitions' real mean was 0.15 to 0.2 ns later than the schedule's.
     - medium
     - The schedule uses the mean of the view's earliest and latest flop. The views are written with no driving cell on
       the clock pin, and the top's flat timing, which reads the partitions' own netlists, is the judge.
     - own checks ``flat-timing-*`` and ``clock-bedale_ctp-*`` (flat, both netlists), run t4.
   * - R17
     - A bunch-group row of two banks spans about 670 um and needs two levels, so its tap takes 2.27 ns and forces the
       mean to 3.27 ns or later.
     - medium
     - Each bank is a tap of its own, with a single leaf level.
     - ``clock_split.tcl`` report (one level a bank) and the group offsets of run t4.
   * - R18
     - The configuration unit's clock gate, inside a register tap, clocked its 13 flops 0.77 ns before the tap's other
       flops at ss.
     - medium
     - The gate is a tap of its own, placed among its leaf buffers, and the schedule sets its time.
     - schedule report (``config_gate1`` within 0.1 ns of the mean) and the own skew check, run t4.
   * - R19
     - Nothing set the delay cells again after legalization or routing, and a tap could drift by more than the 0.25 ns
       that a group is allowed.
     - medium
     - The schedule runs again after legalization and once more on the global routes, where it moves delay cells
       through the resizer and routes them incrementally.
     - schedule reports of the tree, legalization and global-route steps, and the own group checks, run t4.
   * - R20
     - A ``clkbuf_2`` delay cell at a partition's clock pin drives the partition's root buffers with a 0.75 ns edge.
     - low
     - A partition's delay cells all stand at the root, in front of its driver.
     - ``clock_procs.tcl`` (``change_delay``), and sign-off's electrical check on the routed top, run t4.
   * - R21
     - The repair stage's first rule for taps looked at each tap's mean. A partition's own flops spread over 0.27 ns,
       so a partition 0.10 ns late inside the schedule's dead band and another 0.24 ns early would already give
       0.62 ns of skew.
     - high
     - The rule works on each tap's earliest and latest sink, a partition's taken from its timing view, and keeps
       every sink between 0.3 ns ahead of the flat mean and 0.25 ns behind it where a cell can do so.
     - the repair stage's tap lines (FLW-0983) and the own skew check at ss, trial t11, run r6 (0.531 ns) and run r7
       (0.530 ns).
   * - R22
     - The first budget for the new tree did not add up to its total, and r4's drift from the global routes to
       extraction put the projected latest sink near 3.45 ns.
     - high
     - The budget is stated as the path of a far partition that waits for nothing, plus the tap error that the
       repair stage's window leaves and the partition's own spread above its mean.
     - the own insertion check at ss, trial t11, run r6 (3.326 ns) and run r7 (3.325 ns).
   * - R23
     - The repair stage's flat mean was 0.067 ns below that of the own clock check on r4, because the partition's
       tree came from the middle of its timing view, without its input edge and its skew towards the late end.
     - medium
     - The schedule takes both ends of the view 6% later and the mean at 0.63 of the range, from r4's flat timing.
     - the repair stage's flat mean (FLW-0989) against the own check's register mean, trial t11, runs r6 and r7
       (3.085 ns in r7's third pass, the same as the own check's).
   * - R24
     - The repair stage's trunk rule could take out a delay cell that the tap rule had just added, the two rules'
       changes to one tap replaced each other, and one message number stood for two messages.
     - medium
     - A tap with a slow trunk is left to the trunk rule and judged again in the next pass, changes to one tap are
       summed, and the numbers are distinct.
     - the repair stage's log lines (FLW-0983, FLW-0997, FLW-0998), trial t11.
   * - R25
     - A tap behind the root tier with no delay cell left could not go earlier, so a late one held every other tap
       back.
     - medium
     - Before routing such a tap goes back onto the mux, and the schedule counts the tier as one step. The repair
       stage moves a late one off the tier on the routed top.
     - the ECO lines FLW-0974 of trial t11 (``log3`` and ``registers3`` left the tier, 0.53 and 0.31 ns late).
   * - R26
     - ``log_sram1`` sat 0.118 ns from its target after legalization, just inside the schedule's dead band.
     - low
     - The repair stage sets the groups again on the extracted routes.
     - the own group checks at ss and ff, run r6 (-0.366 to -0.080 ns at ss) and run r7 (-0.365 to -0.077 ns).
   * - R27
     - The mux's load and the tier's net were not measured.
     - low
     - The own clock report gives the mux and the tier as segments of each latest sink's path.
     - segments of the own clock check, trial t11 (mux 0.49 to 0.52 ns, tier 0.47 to 0.50 ns) and run r6 (mux 0.536 ns).
   * - R28
     - Hold at ff after the tree step fell from 0.043 to 0.013 ns on r4's placement, with 117 hold buffers.
     - low
     - Hold is repaired on the global routes and again in the repair stage.
     - flat hold at ff in both modes and the hold-buffer check, run r6 (func +0.027 ns, 0.33% of the area; shift,
       see R30) and run r7 (+0.027 ns in both modes, 0.34%).
   * - R29
     - The tier moves the core tree earlier by about 0.2 ns at ss, also in the shift mode.
     - low
     - No multicycle or false path is added. The delay cells on readout-to-core shift paths keep their margin.
     - flat shift-mode hold at ss and ff, runs r6 and r7. The reading looked only at the readout-to-core paths, and r6
       failed on a core-to-readout one (R30).
   * - R30
     - In the shift mode the write pointer's Gray bits, launched by the earlier core tree, reach the readout clock's
       synchronizer 0.057 ns inside its hold time at ss (run r6, sign-off and the own flat timing). The functional
       constraints declare the crossing asynchronous, so no hold repair saw it.
     - high
     - The repair stage puts one ``dlygate4sd3_1`` in front of each readout-clock synchronizer input fed by core-clock
       registers. The crossing keeps its functional bound of 12.475 ns.
     - the repair stage's FLW-0959 line, the own flat shift-mode hold (+0.292 / +0.027 ns at ss / ff) and sign-off's
       slack check alone (hold +0.027 ns) on r6's database with the fix (*r5 and r6: clean runs of the new clock
       tree*), and the clean run r7 (*r7: release run of release 1.1*): FLW-0959 in the first pass for 4 inputs,
       flat shift-mode hold +0.291 / +0.027 ns at ss / ff, sign-off's slack check passed (hold +0.027 ns).
   * - R31
     - The frozen testbench's timed pushes (``push_command``) send three words from 0x0007, so the payload word lands
       at 0x0009, which release 1.1 ignores (every push queued payload 0). On the ECO's RTL that word writes
       ``BCID_OFFSET`` (2561 and up), each write unlocks the BCID, and the commands run loses its accepts. The config,
       core_reset and ro_reset runs also fail on the new ``INFO`` version.
     - high
     - The ECO's testbench patch sends the push as two words and expects version 2, and the specification says that
       a packet across 0x0009 now writes ``BCID_OFFSET``. The frozen testbench stays as it is.
     - the ECO's bench runs on the patched RTL (``+test=commands``, ``config``, ``core_reset``, ``ro_reset``)
   * - R32
     - The configuration register nearest to a new register can sit on a gated leaf (the ``CMD_TIME`` flops,
       17.7 um from where ``bcid_offset`` lands). On that leaf two offset bits would load only on ``CMD_TIME`` writes.
     - medium
     - A new register takes its clock only from a register whose clock and reset pins have exactly its functions,
       which no gated leaf has, and the ECO stops when none is left.
     - the ECO script's FLW-0950 lines, sign-off's equiv on the ECO's database
   * - R33
     - The worst hold of release 1.1 at ff (+0.027 ns) is a bare scan link between two leaves. The ECO adds 14 scan
       links over several leaves, and the plan named only the staging data paths and put the BCID registers 1.5 mm
       from the configuration unit, where they are 60 to 300 um away.
     - medium
     - The hold repair covers the new scan links (the flow's constraints leave ``scan_en`` free), the plan gives the
       real distances, and the ECO's hold is judged in both modes at ff.
     - sign-off's slack check and the own flat hold in both modes at ss and ff on the ECO's database
   * - R34
     - The flow variant ``eco1`` collides with the repair stage's first pass, which release 1.1's make named
       ``eco1``.
     - medium
     - The repair stage's two intermediate passes are named ``eco_pass1`` and ``eco_pass2`` in the Makefile. No
       script or database changes, and the repair stage's result keeps the variant ``eco``. The top's sign-off
       configuration moves its modes, macros, crossings, ports and supply points into an include that the ECO's
       level shares, with the same content.
     - sign-off of ``bedale_ctp`` in the release run of release 1.2
   * - R35
     - The ECO's sign-off configuration had no ``[frozen]`` table and no own targets.
     - medium
     - ``signoff/bedale_ctp_eco1.toml`` compares the result with release 1.1's final top (ports, pins, pin order,
       outline, placement, clock tree) and bounds the cells added, removed, resized and moved and the nets rerouted.
     - sign-off's frozen and goals checks on the ECO's database
   * - R36
     - The own checks ran only on release 1.1's database, so the longer scan chain, the touched clock leaves and
       the flat timing of the ECO were never checked.
     - medium
     - ``scripts/own_checks.sh`` takes the database, its sign-off run and its output folder, and ``make own-checks``
       runs it on both tops.
     - the own checks on the ECO's database
   * - R37
     - Nothing proves that the ECO's RTL with an offset of 0 and no write behaves as release 1.1. The new error rule
       compares ``count_next`` with the offset, where release 1.1 used ``!s0_last``, and the two differ at
       ``s0_bcid`` = 4095.
     - low
     - ``s0_bcid`` starts at 0 and only ever loads the offset (at most 3563) or ``count_next``, which is 0 after 3563
       and ``s0_bcid + 1`` below it, so it never exceeds 3563 and the two rules agree on every reachable state.
     - the twelve frozen runs of the ECO's bench, which keep the offset at 0 until the ``orbit`` run's new part
   * - R38
     - The zero rule of *BCID and orbit* left out the write. With the write applied at T(2000) and a strobe at
       crossing 2001, crossings 2000 and 2001 met the written rule but get zero, and data start at 2003.
     - low
     - The rule now counts a write of ``BCID_OFFSET`` as unlocking the BCID for every crossing with T(n) at or after
       its edge.
     - the ECO's bench, strobes at the write's edge and in the next crossing
   * - R39
     - Wording: the read ahead after a strobe was given from ``BCID_OFFSET + 1``, where the first read is for
       crossing s + 2 at ``BCID_OFFSET + 2``. ``trig_orbit`` was still described as the crossing with BCID 0, and
       a refused offset as a refused command word.
     - low
     - The specification and the interface say so.
     - reading of the changed sections

Verification notes
------------------

Sign-off's mutation check runs the testbench on single-bit changes drawn from the RTL of each level. A mutant that no
run catches gets a better test. The mutants below are still left, and for each we give the reason. Each reason is an
argument, not a proof, because sign-off's formal check could not decide these mutants in its time. Most of them rest
on the way the top drives the partition. The partition alone, with free inputs, could show them, but in its place in
``bedale_ctp`` it cannot.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - level
     - mutant
     - argument
   * - partition
     - ``phase_even`` is never reset
     - Without its reset the flop keeps loading ``bc_phase`` while the reset is active. The input stage holds
       ``bc_phase`` low under the same ``core_rst_n``, and the synchronizer keeps that reset asserted for at least
       two ``clk_core`` edges after the pin rises, so the flop is 0 when the reset ends, as it would be with its
       reset. Only a reset in ``scan_mode``, which bypasses the synchronizer, can pass without a clock edge and leave
       the old value. The first edge after such a reset can then load S2 and S4, and the second can step the loop
       state, but everything they load from is still at its reset value. The one difference the partition could
       show is a leak period written within two cycles of the reset, whose leak counter would then start one
       crossing early. The configuration unit is reset too and writes a register only after a whole packet.
   * - partition
     - ``accept_carry`` is never reset
     - The flop is 1 only in the cycle after the low half of the accept counter wraps, and it loads 0 at every edge
       while the reset holds ``phase_odd`` and ``dec_accept`` low. A functional reset spans at least two edges, so
       the carry is 0 when the reset ends. It could survive only a reset in ``scan_mode`` with no clock edge, placed in
       the one cycle after the low half of the counter wraps, after 65,536 accepts.
   * - partition
     - bit 4 of ``ACCEPT_HI`` inverted in the read decode (offset 0x21 becomes 0x31)
     - Not equivalent, but out of reach of a short test. Offset 0x21 would read 0 and offset 0x31 the upper half of
       the accept counter, and both differ from the design only after 65,536 accepts. Every accept writes a log
       record, and the readout takes one record per 64 ns, so the partition accepts at most one crossing in 2.56.
       That is about 168,000 crossings, or 4.2 ms of simulated time. A trial run of that length took about 15 s of
       simulation on its own, against 39 s for the whole bench in run f1, so it is not part of the bench. The counter
       is a long counter in the sense of sign-off's bars.
   * - top
     - CLK inverted at the clock gate of register 9 (input mask of type 3) of partition 4
     - The gate's latch then follows the enable while ``clk_core`` is high, and the gated clock rises at the
       falling edge inside the cycle of the write strobe. The register loads the same data, because the partition
       holds the write data for that whole cycle, but half a cycle early, so its readers see the word one edge
       earlier, at the same edge as the word before it. The crossing at which a register write lands is not fixed
       by the specification (*Bedale-CTP specification*, *Configuration*), and the model keeps every allowed
       crossing, so the earlier edge is one of the allowed outcomes.
   * - top
     - ``phase_even`` stuck at 1 as the load enable of ``dec_types`` (partition 2)
     - ``dec_types`` then loads at the S3 edges as well. At such an edge the prescaler outputs still hold the
       crossing that S4 took one edge before, so the same value is loaded again, as long as ``trig_bc`` is high in
       every second cycle. Under any other pattern the two can differ, but the specification leaves the decisions
       unspecified until the pattern is regular again, and ``dec_types`` feeds nothing inside the partition.
