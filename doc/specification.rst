Bedale-CTP specification
========================

Bedale-CTP is the central trigger processor of the trigger and timing chip. Every bunch crossing (40.08 MHz, two
cycles of the 80.16 MHz core clock) it samples 64 trigger inputs, looks up the crossing's bunch groups, and lets each
trigger partition decide whether to accept the crossing. Accepts and queued broadcast commands leave on four 16-bit
link words. Every accepted crossing leaves a 128-bit record in a decision log, which the readout drains on its own
clock. Configuration arrives as packets on a 16-bit stream and is answered on a second one.

The design is built in sky130hd as two levels: ``ctp_partition``, a hardened block placed once for each partition,
and the top ``bedale_ctp``, which holds the input stage, the bunch-group table, the arbiter, the log and the
configuration unit. The parameter ``PARTITIONS`` (6 to 10, default 7) sets the number of partitions. Every format in
this document is laid out for 10 partitions, so the formats and the throughput do not depend on ``PARTITIONS``.

The ports and registers are listed in *Bedale-CTP interface*. This document explains how the design works and fixes
every cycle that a testbench or a host can observe.

Clocks and crossings
--------------------

``clk_core`` (12.475 ns) clocks everything except the read side of the log FIFO, which runs on ``clk_ro`` (16.0 ns).
The two clocks are asynchronous. ``scan_clk`` (50 ns) is used only for scan shift.

A crossing lasts two ``clk_core`` cycles. ``trig_bc`` is high in the first core cycle of each crossing, and must be
high in exactly every second cycle. Other patterns give unspecified decisions until the pattern is regular again.

We name the rising edges of ``clk_core`` relative to the crossing. ``T(n)`` is the edge at which ``trig_bc`` is sampled
high together with the inputs of crossing ``n``, so ``T(n+1) = T(n) + 2``. All timing below is given as ``T(n) + k``,
in core cycles.

Decision pipeline
-----------------

Each stage is one register stage of ``clk_core``. A stage loads once per crossing and holds its value for two cycles,
and consecutive stages load in consecutive cycles.

========  ============  ===========  =====================================================================
stage     loads at      unit         content
========  ============  ===========  =====================================================================
port      every edge    input stage  ``trig_in``, ``trig_orbit``, ``trig_bc`` as sampled at the pins
S0        T(n) + 1      input stage  64 inputs, orbit strobe, BCID and orbit count of crossing ``n``
S1        T(n) + 2      partition    16 crossbar outputs and the crossing's bunch-group byte
S2        T(n) + 3      partition    trigger before prescale, one bit per type
S3        T(n) + 4      partition    trigger after prescale, one bit per type
S4        T(n) + 5      partition    accept, link mask, types after prescale, busy; the partition outputs
S5        T(n) + 6      arbiter      link words of slot 0; slot 1 loads at T(n) + 7
========  ============  ===========  =====================================================================

The latency from the sampling edge of ``trig_in`` to the link word that carries the accept is exactly 6 core cycles
(the limit is 8). Slot 0 of crossing ``n`` is on ``link_data`` between T(n) + 6 and T(n) + 7, and slot 1 between
T(n) + 7 and T(n) + 8.

The top tells the partitions the crossing phase on ``bc_phase``, which is high between T(n) + 1 and T(n) + 2.
S1 and S3 load at the edge that ends a cycle with ``bc_phase`` high, and S2 and S4 load one edge later.

BCID and orbit
--------------

The input stage counts crossings. For each crossing in S0 it holds a BCID (0 to 3563) and a 32-bit orbit count.

* A crossing with ``trig_orbit`` high gets the BCID in ``BCID_OFFSET``, and the orbit count is incremented for it.
* Any other crossing gets the previous BCID plus one, wrapping from 3563 to 0, and the previous orbit count.
* After ``rst_core_n`` the BCID and orbit count are 0, ``BCID_OFFSET`` is 0 and the BCID is unlocked. The first
  crossing sampled after the reset synchronizer releases (at or after the edge at which ``cfg_in_ready`` rises) gets
  BCID 1 when it has no strobe. The first strobe locks the BCID.
* A strobe while the BCID is locked sets the sticky BCID error flag when the previous crossing's BCID is not
  ``BCID_OFFSET - 1`` (3563 for an offset of 0).

The orbit strobe marks the crossing that the accelerator numbers 0, but it reaches the block after cable and
serializer delays that differ from one installation to the next. The host therefore sets ``BCID_OFFSET`` to the BCID
that the strobe's crossing really has. For example, with an offset of 1781 the strobe's crossing gets BCID 1781, the
next one 1782, crossing 3563 is followed by 0, and the next strobe is expected after the crossing with BCID 1780.
With an offset of 3563 the strobe's crossing gets 3563 and the next one 0.

``BCID_OFFSET`` came with ECO 1 (release 1.2). Release 1.1 gives the strobe's crossing BCID 0, expects the next
strobe after BCID 3563, and has no register at 0x0009 (it reads 0 and ignores writes). With ``BCID_OFFSET`` at 0 and
never written, release 1.2 behaves exactly as release 1.1.1, apart from the version in ``INFO``. Note that a write
packet that runs across 0x0009 now writes ``BCID_OFFSET``, where release 1.1.1 ignores that word.

A write of ``BCID_OFFSET`` that is not refused unlocks the BCID, so that the next strobe locks it at the new value
without an error. The write is applied at a ``clk_core`` edge W. For a packet whose CRC word moves at edge E, word
``k`` of the packet is applied at E + 2 + ``k`` when the words before it are registers (one cycle each). From W on,
the register reads the new value, and

* a crossing with T(n) at or after W gets the new offset and sees the BCID unlocked, so a strobe sampled at W or
  later locks the BCID at the new value and sets no error,
* a crossing with T(n) before W still gets the old offset and the old lock, so a strobe sampled at W - 1 is
  checked against the old offset and can set the error flag.

The first crossing with T(n) at or after W, and every crossing after it up to one after the next strobe, gets a zero
bunch-group byte. The rule after a first strobe then applies: with the next strobe at crossing ``s``, ``s + 2`` is the
first crossing with table data. STATUS bit 0 reads 0 from W + 1 until the strobe's crossing has entered S0. A write
of an unchanged value also unlocks. A refused write (a value above 3563, status *bad value*) leaves the register and
the lock as they were.

The bunch-group table is read ahead of the crossing, so the byte of crossing ``n`` is read before its strobe is seen.
A crossing therefore gets its table entry only when the prediction is known to be right. Crossing ``n`` uses the
table entry at its BCID when

* the BCID was locked after crossing ``n - 2``, and no write of ``BCID_OFFSET`` has unlocked it since (a write
  applied at edge W counts for every crossing with T(n) at or after W), and
* neither crossing ``n`` nor crossing ``n - 1`` had a strobe at a wrong count while the BCID is locked, whether or not
  the flag was already set.

Otherwise its bunch-group byte is zero. A type needs a bunch-group bit to fire, so such crossings are never accepted.
For example, after the first strobe at crossing ``s``, crossings ``s`` and ``s + 1`` get zero and ``s + 2`` is the
first with table data. A strobe that comes at the right count changes nothing.

The read ahead predicts the BCID two crossings on from the count. After a strobe at crossing ``s`` the read for
crossing ``s + 2`` is at ``BCID_OFFSET + 2``, and the reads wrap from 3563 to 0 like the count. For example, an offset
of 3563 puts the read for ``s + 2`` at 1.

Bunch-group table
-----------------

The table has 4096 entries of 8 bits, in four ``ctp_sram_1024x8`` banks selected by BCID bits 11:10. Only port 0 of
each macro is used, shared between the two cycles of a crossing.

* The read for crossing ``n`` is clocked into the macro at T(n) - 1 with the address set up at T(n - 1). The macro
  gives its data after the falling edge, and each bank's capture register next to its pins takes it at T(n). The bank
  select and the zero rule above are applied in the register that drives ``bg_bits``, which loads at T(n) + 1, together
  with S0.
* The macro edges at T(n) are configuration slots, and one configuration write or read of the table starts in a
  slot. A write takes two slots, since the configuration unit raises its next request too late for the slot after the
  write, so writes run at one entry per two crossings. A read takes three cycles to return its data, so reads run at
  one per three crossings.
* In scan shift, ``scan_en`` holds the macro chip selects off, so shifting never writes the table.

A read and a write never meet on one edge. Which crossing first uses a rewritten entry is not specified, so a host
changes entries that are in use only while the affected trigger types are disabled.

``rst_core_n`` leaves the whole table undefined, because the macro's inputs can change inside its setup and hold window
when the reset is asserted. The host must reload the table after every core reset before it enables any trigger type.

Partitions
----------

Each partition selects 16 of the 64 inputs, evaluates eight trigger types, applies its vetoes and drives its decision
to the arbiter and the log. All of its state resets to zero, so a partition is disabled after reset.

Crossbar
  Crossbar output ``i`` (0 to 15) is ``trig_in[sel(i)]``, where ``sel(i)`` is a 6-bit field of the crossbar registers.

Trigger types
  Type ``t`` (0 to 7) fires before prescale when any crossbar output in its 16-bit input mask is set and any bit of
  the bunch-group byte in its 8-bit bunch-group mask is set.

Prescalers
  Each type has a 16-bit prescale value ``N`` and a counter. The counter advances on every crossing in which the type
  fires before prescale, whether or not the crossing is then vetoed or the partition is enabled. When the counter
  reaches ``N - 1`` the type passes and the counter returns to 0, so the type passes one in ``N`` of its triggers,
  starting with the ``N``-th. ``N = 1`` passes every trigger and ``N = 0`` disables the type. Writing a prescale value
  clears its counter.

Accept
  The partition accepts crossing ``n`` when it is enabled, at least one type passes the prescaler, and no veto is
  active for crossing ``n``.

The veto is the OR of five terms. Each term for crossing ``n`` depends only on the decisions up to crossing ``n - 1``
and on the busy inputs, so an accept in crossing ``n`` can veto crossing ``n + 1``.

Simple deadtime
  With a deadtime of ``D`` crossings, an accept in crossing ``m`` vetoes crossings ``m + 1`` to ``m + D``.
  ``D = 0`` never vetoes. ``D`` is taken one edge after the accept's decision, so a new ``D`` acts from the next
  accept.

Leaky buckets (two)
  Each bucket has a level (8 bits), a size and a leak period ``L`` in crossings. Every accept adds one to the level,
  saturating at 255. A leak counter counts crossings and, in every ``L``-th crossing, takes one from the level if the
  level was above zero before that crossing. ``L = 0`` never leaks. The bucket vetoes crossing ``n`` when its size is
  not zero and the level after crossing ``n - 1`` is at least the size. A size of 0 disables the bucket, which still
  counts. Writing a leak period restarts that bucket's leak counter.

Busy
  The partition's 32-bit busy mask over ``link_busy``. Crossing ``n`` uses ``link_busy`` as sampled at T(n) + 3, and
  is vetoed when any masked bit is high.

Log busy
  Vetoes every partition, and no mask removes it (see *Decision log*).

The partition's outputs come from its S4 registers. ``dec_types`` carries the types after prescale and ``dec_link``
the link mask, also when the partition is disabled or vetoed, and ``dec_busy`` is high when the busy or log busy veto
was active for the crossing, whether or not a type fired. An accept and a leak in one crossing cancel, so a full
bucket stays at 255.

The accept loop closes inside S4. The veto for the next crossing is computed ahead for both possible outcomes of the
current crossing, and the S4 accept only selects between them. The path from S4 through the deadtime and bucket state
back into S4 is a single-cycle path and has no timing exception.

Link words
----------

Each of the four links carries one 16-bit word per core cycle, so two slots per crossing. ``link_data`` carries link
``k`` in bits ``16k + 15 : 16k``.

=========  ==========================================================================
bits       meaning
=========  ==========================================================================
15:14      kind: 00 idle, 01 accept, 10 command
13:10      accept: BCID bits 3:0 of the crossing
9:0        accept: one bit per partition that accepted and has the link in its mask
13:0       command: payload
=========  ==========================================================================

An idle word is all zeros. In slot 0 of crossing ``n``, link ``k`` carries an accept word when at least one partition
with bit ``k`` in its link mask accepted crossing ``n``. Slot 1 never carries an accept.

Broadcast commands wait in a 16-deep queue and leave in write order. Each entry holds a 14-bit payload and either a
BCID or the flag for the next free slot.

* A command becomes due at the first crossing with its BCID that is decided after it was queued, or at once with the
  flag. All queued entries are compared with the BCID of every crossing, so an entry can become due while it waits
  behind another.
* The head of the queue leaves, once due, in the first slot that is free on all four links: slot 0 when no link
  carries an accept, otherwise slot 1. One command leaves per slot, on all four links.
* A command that leaves in a later crossing than its own sets the sticky command-late flag.
* A ``CMD_PUSH`` word applied at edge W (see *BCID and orbit*) puts its command into the queue at W + 1, and the
  command takes part in the crossing decisions (edge T(n) + 5) from W + 2 on. ``CMD_FILL`` counts it from W + 1. A
  command with the next-free-slot flag becomes due at the first of these decisions, and that crossing counts as its
  own.

Accepts therefore take priority, and an accept can delay a command by one slot. For example, with commands A and B due
at BCID 100, C due at 101 and an accept in crossing 100, A leaves in slot 1 of crossing 100, B in slot 0 of crossing
101 (late), and C in slot 1 of crossing 101. A crossing with the command's BCID carries it when its T(n) + 5 is W + 2 or
later: a crossing sampled three edges before W still does, one sampled four edges before W does not, and the command
then waits an orbit.

A command is queued by writing ``CMD_TIME`` and then ``CMD_PUSH``. A BCID above 3563 without the flag is refused with
the status *bad value*, because no crossing has it. A push to a full queue is refused with the status *queue full*.

The 32 ``link_busy`` inputs are registered at the east edge and sent to every partition.

Decision log
------------

A record of 128 bits is written for every crossing that at least one partition accepted.

===========  ====================================================================
bits         field
===========  ====================================================================
11:0         BCID
27:12        orbit count bits 15:0
37:28        accept, bit ``28 + p`` for partition ``p``
47:38        busy (``dec_busy``), bit ``38 + p``
127:48       types after prescale, bits ``48 + 8p + 7 : 48 + 8p`` for partition ``p``
===========  ====================================================================

Fields of absent partitions are zero. The log holds 512 records in four ``ctp_sram_512x32`` banks, bank ``k`` holding
record bits ``32k + 31 : 32k``. The banks share port 0 between the two cycles of a crossing. One cycle writes the record
of a crossing, and the other reads the oldest record for the drain. The record of crossing ``n`` is assembled from the
S4 outputs at T(n) + 6 and written into the banks at T(n) + 7. Drain reads are clocked into the banks at the other
edges, and the fill drops at the edge that clocks a drain read into the macros. The drain counts one read in flight
against the FIFO's room.

The fill is the number of records written and not yet drained. A record counts from T(n) + 6 until the drain reads
it. The log busy register loads ``fill >= 510`` at every edge, and crossing ``n`` is vetoed by it when the fill after
edge T(n) + 2 was 510 or more.

The threshold follows from the accepts in flight. A record that raises the fill to 510 at T(n) + 6 is seen by crossing
``n + 2`` (its edge T(n + 2) + 2 is T(n) + 6), while crossing ``n + 1`` has already been decided at T(n) + 7 without
it. So at most one accepted crossing follows the one that reached the threshold, and the fill never exceeds 511. The
threshold is 512 less that one crossing in flight and one crossing of margin. No accepted crossing ever lacks its
record, and there is no overflow path.

In scan shift, ``scan_en`` holds the log macros' chip selects off, so shifting never touches the log.

The drain moves whole records, oldest first, into ``ctp_log_fifo`` whenever the FIFO has room. The FIFO holds four
records of 128 bits and crosses to ``clk_ro`` with Gray-coded pointers. The readout takes a record from the FIFO into
a four-word output shift register and sends it as four 32-bit words, word 0 (record bits 31:0) first, on the
``log_data``, ``log_valid``, ``log_ready`` handshake. A word is transferred at a ``clk_ro`` edge with both
``log_valid`` and ``log_ready`` high.

FIFO depth
  The readout needs a new record every 4 ``clk_ro`` cycles (64 ns). From the pop that frees an entry to the next
  record being visible on the read side takes about 180 ns. The read pointer takes four core cycles (50 ns) to cross,
  the drain waits up to one crossing (25 ns) for its slot, read and capture take three core cycles (37 ns), and the
  write pointer takes four ``clk_ro`` cycles (64 ns) to cross back (see *Resets*). The other three entries and the
  output register hold 256 ns of readout in the meantime, so four entries give the readout its full rate.

Configuration
-------------

Packets arrive on ``cfg_in`` (``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_ready``) and are answered on ``cfg_out``
(``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_ready``). A word moves at a ``clk_core`` edge with its valid and
ready both high.

A request is a header word, an address word, the data words of a write, and a CRC word.

=========  ==================================================================
bits       header field
=========  ==================================================================
15:12      opcode: 1 write, 2 read
11:5       zero
4:0        length in words, 1 to 16
=========  ==================================================================

The address increments by one per word. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, over all earlier words of the packet, each word taken as its high byte and then its low
byte. For example the bytes "123456789" give 0x29B1.

Every packet is answered. A response is a header word, the data words of a successful read, and a CRC word computed
the same way over the response's header and data.

=========  ==================================================================
bits       response header field
=========  ==================================================================
15:12      opcode of the request (0 when the header was bad)
11:8       status
7:5        zero
4:0        number of data words that follow (a successful read: its length; otherwise 0)
=========  ==================================================================

======  ===========  ===============================================================================
code    status       cause
======  ===========  ===============================================================================
0       done         the packet was applied or read
1       CRC error    the CRC word did not match
2       bad address  a word of the packet falls outside the address map, or in an absent partition
3       bad length   a length of 0 or over 16
4       cut short    ``cfg_in_valid`` stayed low for 64 cycles inside a packet
5       queue full   a command push found the queue full
6       bad header   an opcode other than 1 or 2, or a reserved header bit set
7       bad value    a CMD_TIME BCID above 3563 without the next-free-slot flag, or a BCID_OFFSET above 3563
======  ===========  ===============================================================================

Normal operation
  After reset the receiver expects a header. A write is held in a 16-word staging buffer and applied only after its
  CRC matches and all its addresses are valid. The words are applied in address order, registers at one per cycle and
  table entries at one per two crossings. A refused word (queue full, or a bad value of CMD_TIME or BCID_OFFSET) is
  dropped and the others are still applied, and the response carries the status of the first refused word. A read is
  answered with the current values. The response is sent once the write is applied or the read data are collected.

Flow control
  While a response waits or is being sent, and while a packet is applied or read, ``cfg_in_ready`` is low, except while
  discarding (below). Nothing is lost when the host stalls ``cfg_out_ready``.

Errors
  A bad header or a bad length is answered at once after the header word, and a CRC error after the CRC word. In
  each case the receiver then discards words until ``cfg_in_valid`` has been low for 64 consecutive cycles. While
  discarding it keeps ``cfg_in_ready`` high even when its answer is waiting, so a host that sends a whole packet before
  reading the answer cannot lock the port. After the gap, ``cfg_in_ready`` stays low until the answer has been taken,
  and the receiver then expects a header. A bad address (with a good CRC) is answered after the CRC word, nothing of
  the packet is applied, and the next word is a header.

Cut short
  Once a good header has been taken, 64 consecutive cycles with ``cfg_in_valid`` low before the CRC word abandon the
  packet. It is answered with *cut short* and the receiver expects a header.

One bad or cut packet therefore costs one answer and a gap. A CRC error takes precedence over a bad address. A bad
opcode or reserved bit takes precedence over a bad length, is answered with opcode 0, and a bad length echoes the
request's opcode. A packet whose address range runs past 0xFFFF is a bad address.

Handshake details
  Both ready and valid outputs come from registers, so the ports behave as follows.

  * ``cfg_out_valid`` stays high until its word is taken, and the taken word is replaced one cycle later, so a response
    moves at most one word every two cycles.
  * ``cfg_in_ready`` is a register, so the receiver drops it for one cycle inside a packet whenever the word in flight
    could be the packet's last one. A host that streams its packet sees no gap, and one that is slow to send the CRC
    word sees ``cfg_in_ready`` toggle.
  * ``cfg_in_ready`` is also low at the edge after the 64th idle cycle of a gap inside a packet, or of a discard whose
    answer waits, so that no word is taken as the gap ends the packet or the discard (it is low there even when the
    host sent a word after 63 idle cycles).
  * After ``rst_core_n``, ``cfg_in_ready`` rises in the first cycle after the reset synchronizer releases.

  A global register word takes one cycle, a partition write one cycle, a partition read five cycles, a table write
  two configuration slots and a table read three.

The address map has the global registers at 0x0000 to 0x00FF, the bunch-group table at 0x1000 to 0x1FFF (one entry per
address, data bits 7:0) and 256 registers for partition ``p`` at 0x8000 + 0x100 ``p``. Every address inside these
ranges is valid, and an address without a register reads 0 and ignores writes. Any other address, and any address of
an absent partition, is a bad address. The registers are listed in *Bedale-CTP interface*.

Configuration changes take effect at a crossing boundary that the host cannot choose, so the order of a register write
against a decision is not specified. Counters and status read while triggers run show some recent value.

Configuration registers are clocked through ``ctp_clock_gate`` cells enabled by their write strobes, one gate per
16-bit register. Each gate is also held open while ``rst_core_n`` is asserted, so that its register clears at a clock
edge as well as by its asynchronous reset, which matters to a simulation that starts with the reset already low.
Pipeline registers, counters and loop state are not gated. ``BCID_OFFSET`` has no gate either. It came with ECO 1,
which adds no cell to the clock tree, so it holds its value through an enable.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain. In
``scan_mode`` the synchronizers are bypassed so that the tester controls the reset directly.

``rst_core_n`` clears the decision pipeline, the partitions, the arbiter, the command queue, the configuration unit,
the registers and the log. While it is active, and until its synchronizer releases, ``cfg_in_ready`` and
``cfg_out_valid`` are low and every link word is idle. The bunch-group table is left undefined.

``rst_ro_n`` clears the read side of the log FIFO and the readout's output register. While it is active, and until
its synchronizer releases, ``log_valid`` is low.

Each reset also reaches the other domain, where it clears that domain's side of the FIFO. The crossing follows one
rule. The remote reset is synchronized by two flops with a synchronous assert, and while it is active the local side
stops every FIFO load and pop and then clears its pointer. The pointer synchronizers have four flops, two more than the
reset's, so the local side always sees the remote reset before it can see a pointer that the reset has moved. No false
or torn record can then leave the FIFO.

==============================  ==============================================================================
reset                           records lost
==============================  ==============================================================================
``rst_core_n`` alone            every record in the log and the FIFO, and decisions in the pipeline. A record
                                already in the readout's output register, and one that the readout takes from
                                the FIFO before it sees the reset (two ``clk_ro`` cycles), are sent whole.
``rst_ro_n`` alone              the record in the output register, even if partly sent, and the records in the
                                FIFO and in transfer to it. Records still in the log are read out afterwards, in
                                order.
both                            everything.
==============================  ==============================================================================

After either reset the readout continues with whole records in write order.

The minimum length of each reset is 200 ns. The remote reset must reach the other domain before the local reset ends,
which takes up to three cycles of the slower clock (48 ns), and the delayed pointer synchronizers must then carry the
cleared pointer (four ``clk_ro`` cycles, 64 ns). The decision pipeline is cleared asynchronously. 112 ns is needed,
and 200 ns leaves margin for the tester.

Test
----

``scan_mode`` is static. When it is high, the test clock muxes (``ctp_clock_mux``) drive both clock trees from
``scan_clk`` and the reset synchronizers are bypassed. ``scan_en`` selects shift. Scan capture is not a signed-off
mode.

With both trees on ``scan_clk``, the paths across the asynchronous crossings become paths of one clock and must meet
hold in the shift mode. The functional constraints declare the crossings asynchronous, so the flow's hold repair does
not see them. Every core-clock register fed by the readout clock gets a delay cell at the tree step, and every
readout-clock synchronizer input fed by core-clock registers gets one in the repair stage. The second rule came after
run r6, in which the earlier core tree of the root tier left the write pointer's synchronizer 0.057 ns short of hold at
ss. With it, run r7 met the shift-mode hold with +0.291 ns at ss and +0.027 ns at ff.

The flow replaces flops by scan flops and stitches the chains by location after global placement. Each partition has one
chain of its own through all its flops (865 in run p1). The top has eight chains, from ``scan_in[c]`` to
``scan_out[c]``, and each clock gets chains of its own, so no chain needs a lockup latch.

=======  ============  ===========================================================================================
chains   clock         contents
=======  ============  ===========================================================================================
0 to 6   ``clk_core``  the partitions, shared out evenly in placement order, and the top's core flops, which fill
                       each chain up to the same length
7        ``clk_ro``    the read side of the log FIFO and the readout, about 150 flops
=======  ============  ===========================================================================================

At seven partitions each core chain holds one partition and about 320 top flops, about 1,185 flops in all. At six
partitions one core chain holds no partition. From eight partitions on some chains hold two, and these are the longest
(about 1,735 flops at ten partitions, against about 1,430 for the others).

A partition enters its chain behind its select register (``reg_select[p]`` of the configuration unit), which drives
the partition's ``scan_in`` in the RTL. The RTL therefore gives every partition's scan input, and the netlist agrees
with it there, so the equivalence checks need no exception for the partitions. The flow chooses the chain and joins
the partition's ``scan_out``, which the RTL leaves open, to the next top flop. We do not feed a partition straight from
a ``scan_in`` port, because a chain must start and end on a port register at the mean clock, and a partition's clock
pin is early by the partition's own tree. The select register is an ordinary top register and may start a chain.

For the same reason no chain starts or ends on an SRAM capture register, which is clocked in an early group. No chain
ends on a synchronizer's first stage, and no such stage feeds a partition's scan input.

Floorplan
---------

Each level starts at 45% utilization, counting macros and partition blocks at their full outline, and each outline is
a rectangle. The main sizes follow from the memories and the cell estimate.

=================================  ==========================  ==============
item                               size                        area
=================================  ==========================  ==============
bunch-group macro (1024 x 8)       455.3 x 446.46 um           0.203 mm2
log macro (512 x 32)               683.1 x 416.54 um           0.285 mm2
eight macros                                                   1.95 mm2
partition, 3,500 cells at 12 um2   about 305 x 305 um at 45%   0.093 mm2
=================================  ==========================  ==============

With eight partitions and about 6,000 cells of its own, the top holds 2.77 mm2 of macros, blocks and cells, so its core
is about 6.2 mm2, or 3,050 x 2,030 um at 1.5:1. The outlines are fixed from the synthesized area at RTL freeze, and the
flow derives them from the netlist, so these figures are estimates. Run t1 measured a core of 3133.06 x 2080.80 um at
eight partitions.

The floorplan follows the data flow from west to east.

=====================================  ========================================================================
region                                 contents
=====================================  ========================================================================
north-west corner                      bunch-group macros as a 2 x 2 block around a cross-shaped channel
west edge, below that block            input stage and the ``trig_`` pins
centre                                 partitions in two rows facing a shared channel
east edge, above the log block         arbiter, busy and link registers, and the ``link_`` pins
north edge, east of the bunch groups   configuration unit and the ``cfg_`` pins
south-east corner                      log macros as a 2 x 2 block, channel opening west
south edge, west of the log block      FIFO read side, readout and the ``log_`` pins
=====================================  ========================================================================

In orientation N, port 0 of each macro has its data, mask and low address pins on the bottom face (met4) and its clock,
chip select, write enable and high address pins on the left face (met3). Port 1, which is tied off, uses the top and
right faces. Each 2 x 2 block is therefore mirrored so that every port-0 pin faces the channel inside the block: upper
left FN, upper right N, lower left S and lower right FS. The channel is 60 um between the columns and 80 um between the
rows of the bunch-group block, holds the capture registers, and opens towards the logic that the block serves. The log
block's row channel is 140 um, because it also carries the read data of all four banks to the FIFO and their write data,
and at 80 um these nets routed at two to four times their bounding box (run t4). Each block keeps a strip of at least 20
um to the core edge for the port-1 tie-offs, blocked for placement except for the tie cells, and the channels get
partial placement blockages so that the placer does not fill their mouths.

Each partition block has all its signal pins on its south edge, in a fixed order. The upper row is placed in N and the
lower row mirrored (FS), so both rows present their pins to the channel between them, which carries ``trig_in``,
``bg_bits``, ``busy_in``, the register bus and the decisions.

Signals route on met1 to met4. Met5 carries power only.

Clock tree and scheduled skew
-----------------------------

Each level builds its own ``clk_core`` tree. The partition's tree is kept short, and the top delivers the partition's
clock pin early by its insertion delay. The flat insertion delay must stay within 3.5 ns at every sink and the skew
within 0.6 ns outside the scheduled groups. Run r4 (release 1.0) missed both at ss, with 3.569 ns at the latest sink
and 0.638 ns of skew, and runs r6 and r7 (release 1.1), with the root tier and the repair stage's sink window described
below, met both, r7 with 3.325 ns and 0.530 ns. Flat timing across both levels is measured by our own script from each level's final netlist and parasitics.

The top's tree is a trunk with taps. The ``clk_core`` pin is in the middle of the north edge, and the test clock mux
(``mux2_8``) stands next to it. Every ``clk_core`` sink hangs on a tap, and each tap has a ``clkbuf_16`` driver at the
mux, which drives the tap's trunk wire, with a repeater only where the wire would load a stage with more than 0.42 pF
(about 1.9 mm of met3). Clock nets route on met3 and met4 where the router keeps them there, and the repair stage on the
routed top adds a repeater halfway along any trunk net that still reaches 0.7 ns at ss, and takes a delay cell from its
tap in return. The net's antenna diodes that lie nearer the repeater than the driver are moved to the repeater's output
together with the loads. Below the trunk a tap has two levels. The tap buffer, moved from the middle of its loads up to
300 um towards the root, drives at most 0.32 pF, and the leaf buffers drive at most 0.12 pF each so that clock-pin edges
stay under the 150 ps that sign-off allows at tt. Leaf wire is counted at 1.3 times its estimate, because a routed leaf
of run t4 came out at 1.58 times its estimate with its antenna diodes, and a tap of a single level moves its buffer only
as far as the leaf load allows. A register tap is cut until its leaf buffers fit under one tap buffer, so that no tap
needs a third level. The taps are:

===================  ========================================================================================
taps                 sinks
===================  ========================================================================================
register taps        the top's registers, cut by region into taps of at most eight leaf loads (9 to 150 flops)
``bg_sram0`` to 3    one bunch-group bank's clock pin and its capture registers, one or two levels
``log_sram0`` to 3   one log bank's clock pin and its capture registers
``partition0`` ...   one partition's clock pin
``config_gate1``     the configuration unit's clock gate, with a leaf level behind it
===================  ========================================================================================

Delay cells (``clkbuf_2``, about 0.2 ns each at ss) set each tap's time. The first stands at the root, so that the mux
drives light loads, and the others next to the tap, because cells stacked at the root were spread out by legalization
and each one's wire made it slower by a third (run t4). A partition's cells all stay at the root. The latest tap sets
the flat mean, and every other tap waits for it. The schedule is set at the tree step on placement estimates, again
after legalization, and in one more round on the global routes, where single taps came out up to 0.5 ns later than
estimated (run t4). The repair stage on the routed top sets the two groups once more on the extracted routes. A group
tap whose mean lies more than 0.6 of a delay cell from its target at ss gains or loses delay cells. Every other sink
should lie from 0.3 ns ahead of the flat mean to 0.25 ns behind it. A tap whose latest sink lies behind that window
loses a delay cell, or leaves the root tier where it has no cell left, and a tap whose earliest sink lies ahead of it
gains one, as long as its other end stays inside. The cell delay is the median of the tree's delay cells on the
extracted routes. The root cells need about 2,100 um2 next to the pin (run t6), and a 120 x 60 um area there is kept
free of other cells at placement, so that legalization does not spread them.

The mux must drive only the taps that set the flat mean. Every tap that waits three delay cells or more after the
first schedule moves its first cell from the mux onto a ``clkbuf_16`` next to it (the root tier), and the schedule
runs again. The tier adds about 0.4 ns, which those taps take out of their own cells, while the taps near the mean keep
steps of one cell. In run r4 the mux drove all 44 first cells and five drivers, 0.18 pF in 0.62 ns with a 0.47 ns edge,
and that edge cost the next stage another 0.07 ns. With the tier it drives about 0.11 pF.

The budget is for the late clock at ss with the 5% derate, flat at every sink. The latest sink lies at the flat mean,
plus the error of its tap, plus the spread of the tap's own sinks above the tap's mean. In run r4 those were 3.322 ns,
0.146 ns and 0.101 ns, at a flop of ``g_partition[2]``. The flat mean is set by the taps that wait for nothing, the far
partitions and the far log taps, so the budget first sets the path of such a tap and then the two terms above it.

=======================================  =============  ==========  ===============================================
segment, far partition (no delay)        r4 (ns)        budget      basis
=======================================  =============  ==========  ===============================================
``clk_core`` pin and test clock mux      0.658          0.50        ``mux2_8`` into about 0.11 pF with the tier
root driver and trunk                    0.720          0.62        ``clkbuf_16`` into 0.3 pF from a 0.3 ns edge
repeater, beyond 1.9 mm                  0.660          0.66        as r4
leaf buffer at the partition pin         0.418          0.42        as r4
partition pin to its mean flop           0.975          0.975       the partition's own tree, unchanged
far partition's mean flop (flat mean)    3.431 (3.322)  3.18
tap error after the repair stage         +0.146         +0.07       the window of the repair stage
partition's latest flop above its mean   +0.101         +0.10       unchanged
latest sink                              3.569 (r4)     3.35        limit 3.5 ns
=======================================  =============  ==========  ===============================================

The r4 column of the far partition's path is that of ``g_partition[4]`` in the late-tap trial on r2, whose database
equals r4's up to the repair stage, except the pin and mux, which is that of r4's latest sink (``g_partition[2]``);
in the trial the pin and mux took 0.696 ns. Run r7 measured 0.536, 0.614, 0.658, 0.415 and 1.074 ns (to the latest
flop) on this path, and 3.325 ns at the latest sink (*r7: release run of release 1.1*). The 0.25 ns of the first two rows come from the mux's lighter load (0.15 ns) and from
the sharper edge into the drivers behind it (0.1 ns), and every tap that waits for nothing gains them, so the flat mean
drops with them. The skew outside the groups is the window of the repair stage, 0.55 ns, or a partition's own spread
(0.27 ns) plus one delay cell (about 0.31 ns on the extracted routes) where a partition cannot be placed inside it.

The schedule takes a partition's tree from its timing view, which gives the earliest and latest flop without the SDC's
derate and at the partition's own input edge. In run r4's flat timing both ends lay 6% above the view's figures scaled
by the derate, and the flops' mean at 0.63 of the range, because the gated flops (59%) sit a stage deeper. Without
that, the schedule placed the partitions 0.09 ns earlier than they were, and its flat mean lay 0.067 ns below the
one of the own clock check. The partition's tree is not changed. Lighter roots for the clock gates, or ``buf_16``
cells in place of ``clkbuf_16``, both made it slower on r4's placement, because the extra input load on the pin's net
cost more than the stages gained (trial p9).

The bunch-group table's single leaf level reaches its clock pins at about 1.8 ns, which its -1.0 ns target allows,
and the log group's far bank needs 2.9 ns, which its -0.3 ns target allows at a mean of 3.1 ns.

=============  ===================================================================  ==========
group          sinks                                                                direction
=============  ===================================================================  ==========
``bg_sram``    clock pins of the bunch-group macros and their banks' capture         early
               registers
``log_sram``   clock pins of the log macros and their banks' capture registers      early
=============  ===================================================================  ==========

The capture registers must be in their macro's group. The macro model sets its read data unknown 1 ns after every
rising edge, and the bunch-group macros are clocked every cycle, so a capture register clocked later than its macro by
more than that hold time would take corrupted data. The Liberty view has only a falling-edge arc on the read data and
does not show this, so the read-data hold against the macro's next rising edge is measured by our own script on the
final layout at ss and ff. With the capture registers in the group, the half-cycle read path is unaffected by the
offset, and the whole read pipeline moves earlier. The paths out of the capture registers gain the offset. The macro
inputs, whose registers stay at the mean, are captured earlier, which costs setup margin that those short paths have
in plenty and adds hold margin.

The targets of each group at ss and at ff are set from the placed timing, are at most 1.5 ns from the register
mean, and must be met within 0.25 ns at both corners. They are offsets of the group's mean clock arrival from the flat
register mean:

=============  ==========  ==========
group          ss          ff
=============  ==========  ==========
``bg_sram``    -1.00 ns    -0.40 ns
``log_sram``   -0.30 ns    -0.12 ns
=============  ==========  ==========

The bunch-group table sits near the clock pin, so its branch can run a full nanosecond ahead. The log block lies in the
corner furthest from the pin, and its branch reaches it only about 0.3 ns ahead of the registers' tree. A larger log
target would hold every other branch back by a delay cell, which the insertion limit cannot afford. A branch shrinks at
ff with the tree, to about 0.4 of its ss offset. East port registers take no offset. The accept loop closes inside the
partition, whose worst setup slack at ss is +2.046 ns (run p4), so no group is planned on it. A late group would cost
hold buffers on its short inputs at ff against the budget of 8% of the standard-cell area.

The partition's tree is built by our own script ahead of the tree step, with two ``clkbuf_16`` levels above a free flop.
Six root buffers stand next to the clock pin, which stays in the middle of the south edge, where it faces the top's
channel and trunk in both rows of partitions. Each root drives a trunk on met3 and met4 to the leaf buffers or clock
gates of one region, and each leaf buffer stands in the middle of its flops. A clock gate (``sdlclkp_4``) stays where
the placer put it, next to its enable logic, and drives one ``clkbuf_16`` beside it, which drives the gate's 16 flops.
The 509 gated flops, of 865, are therefore one stage deeper than the free ones. With the gates moved next to their
flops, a weak enable driver reached across the block, and setup slack at global route fell from +2.06 to +0.33 ns at ss
on a gating check (run p4). Clock nets take twice the width and spacing on met3 and met4.

The limits are loads of pins and estimated wire (0.22 fF per micron). The delays are those of the routed partition at
ss with the late derate (run p4), where the clock pin's own net adds 0.19 ns behind the ``buf_4`` that the sign-off
constraints put at the pin.

=========================  ==============  ===========  ======================
stage                      cell            load limit   delay at ss
=========================  ==============  ===========  ======================
root of leaf buffers       ``clkbuf_16``   0.30 pF      0.47 to 0.54 ns
root of clock gates        ``clkbuf_16``   0.15 pF      0.38 to 0.43 ns
leaf buffer                ``clkbuf_16``   0.12 pF      0.37 to 0.46 ns
clock gate                 ``sdlclkp_4``   one buffer   0.34 to 0.39 ns
gate buffer                ``clkbuf_16``   0.12 pF      0.29 to 0.32 ns
=========================  ==============  ===========  ======================

The leaf limit comes from sign-off's limit of 150 ps on every clock pin's edge at tt. A ``clkbuf_16`` edge there takes
about 24 ps plus 0.96 ps per fF of load, which reaches 150 ps at 0.13 pF, and the limit of 0.12 pF gave 123 ps at worst
after routing (run p4). A gate cannot drive its own flops, because ``sdlclkp_4`` reaches 150 ps at 0.047 pF, and a
gate's 16 flops with their wire load it with 0.06 to 0.09 pF.

The roots drive only buffer and gate inputs, so the edge limit does not bind them, and the clock pin sets their number
instead. Each root adds 7.5 fF to the pin's net, which the top drives (a ``buf_4`` in the sign-off constraints). With
every root cut at one limit, the placed partition's late mean insertion at ss was 1.36, 1.22, 1.28 and 1.39 ns with 2,
4, 8 and 11 roots. The gates' roots are lighter, so that the gated flops catch up a part of their extra stage. Two roots
of leaf buffers and four of gates gave a mean of 1.25 ns with a spread of 0.27 ns at placement, where four shared roots
gave 1.22 ns with a spread of 0.44 ns.

Routed in run p4, the tree has a mean insertion of 1.16 ns at ss in sign-off's terms and a skew of 0.26 ns, and the slow
timing view gives the top 0.71 to 0.97 ns from the clock pin to the flops.

Power
-----

The top's grid has met1 rails, met4 straps and met5 straps. The partition uses met1 and met4, with its supply pins on
met4, and the top joins them from met5. The SRAM rings (``vccd1``, ``vssd1``) join the grid through met4 to met5 vias.
The supply enters at the ends of the met5 straps on the west and east die edges, where the chip's grid continues them,
and these points are the sources for the static IR-drop analysis. The 3% static drop per rail is shared between the
levels, because their drops add: 2% at the top and 1% in the partition, with each SRAM at 5 mW.

Size
----

The partition block is estimated at 3,500 cells and the top's own logic at 6,000, about 34,000 cells at eight
partitions. ``PARTITIONS`` is set after the first synthesis to come nearest 37,000 placed cells. Run t1 placed 9,216
cells of the top's own and 3,848 in each partition, so seven partitions (about 36,200 cells) were chosen.

ECO 1 on the routed top
-----------------------

ECO 1 brings the BCID offset (see *BCID and orbit*) into release 1.1.1's final routed top without a new run of the
flow. The frozen RTL, testbench and scripts stay as they are, and the changes to the RTL and the testbench are patches
that the build applies to a copy. Only the top changes. The partition is the same block as in release 1.1.1.

No tool computes the functional patch. The ECO is a correction of the routed top's netlist, written by hand and
proved by machine, in four steps.

1. The patched RTL is synthesized by the frozen flow's synthesis, as the flow variant ``eco1``. That netlist is the
   reference: sign-off's ``equiv`` compares the ECO's result with it.
2. ``eco/eco1/delta.v`` gives each register whose next state changes its new next state as a function of its old
   next state (the net on its D pin in the routed top), of other nets of the routed top and of the new registers.
   ``eco/eco1/delta.json`` names the net or pin of the routed top that each of its ports is. The twelve staging
   data nets are corrected at their root instead: their old driver moves to a new net that the correction reads,
   and the correction drives the old net, whose buffer tree, loads and wires stay.
3. ``eco/eco1/delta.py`` maps the module to cells with yosys, with the flow's Liberty view and without the
   platform's excluded cells, and writes the lists that ``eco/eco1/eco.tcl`` reads.
4. ``eco/eco1/eco.tcl`` puts the cells into the routed database under new names, moves the changed registers' D
   pins and the taken-over nets onto them, removes the gates that then drive nothing, and proves the edited netlist
   equal to the synthesized one before it places anything: ``eco/eco1/cones.py --check`` cuts both netlists at
   their registers, ports and macro pins, with ``scan_en`` and ``scan_mode`` held at 0, and yosys proves the next
   state of every register, every macro input and every output port (the scan outputs aside) equal, registers
   matched by name. The proof compares every state of the registers, reachable or not, so the correction follows
   the synthesized encoding of the receive state machine (one-hot), including the order in which the RTL's
   if-chains test its states.

The synthesized netlist has 2,397 registers, 13 more than the routed top.

==============================================  =========  ===============================================
registers                                       count      why they change
==============================================  =========  ===============================================
``u_config.staging[0..15][11:0]``               192        a read of 0x0009 returns BCID_OFFSET, and INFO
                                                           reads version 2
``u_config.response_header``, ``refused``,      6          status 7 for a refused BCID_OFFSET
``refused_status``
``u_input_stage.s0_bcid``, ``read_bcid``        23         the strobe's crossing gets the offset (synthesis
                                                           merges ``s0_bcid[0]`` with ``read_bcid[0]``)
``u_input_stage.bcid_locked``,                  4          the unlock, and the error rule against the
``locked_before``, ``bad_strobe_s0``,                      offset
``bcid_error``
``u_bunch_group.bg_bits``                       8          the zero byte in the crossing of the unlock
new: ``u_config.bcid_offset[11:0]``,            13         the register and its unlock pulse
``u_config.bcid_unlock``
==============================================  =========  ===============================================

The correction maps to 225 cells. It moves the D pins of the 41 changed registers outside the staging buffer, takes
over the 12 staging data nets, reads 112 nets of the routed top, and leaves 4 gates of the old strobe check driving
nothing. The corrections by register are:

* ``s0_bcid``: the old next state, or the offset in a strobe's crossing (``bc_sampled`` and ``orbit_q``).
* ``read_bcid``: the offset's read ahead (the offset plus two, across the wrap) in a strobe's crossing, else the
  old next state.
* the strobe check: ``count_next == BCID_OFFSET`` is ``s0_bcid == BCID_OFFSET - 1`` (12 bits) or, after the last
  BCID, ``BCID_OFFSET == 0``; with the lock and the unlock pulse it gives ``bad_strobe_s0``, ``bcid_error`` and the
  zero rule of ``bg_bits``, whose new next state reads the table's byte (the 4-to-1 multiplexer of the four banks)
  of the routed top.
* ``bcid_locked`` and ``locked_before``: the unlock pulse clears them, as in the patched RTL.
* the configuration unit: the write and refusal of 0x0009, status 7 in ``refused``, ``refused_status`` and the
  response header, and the staging data of a read of 0x0009 and of INFO.

The first form of the ECO, kept in ``eco/eco1/cones.py`` and in the run record c1 (trials 1 to 9), copied the
synthesized fan-in cones of the changed registers instead, cut where yosys proved a net equal to a net of the routed
top: 325 cells and 233 moved register pins. None of its trials routed.

Placement
  Each new cell starts at the mean of its drivers' pins (for its inputs) and its loads' pins (for its output), and
  averaging over the new cells settles those that meet only each other. An input on a net of the routed top counts
  at that net's pin nearest to the cell, since the net can be joined anywhere along it. Detailed placement then
  legalizes the new cells, each with two free sites on either side, with every cell of the routed top locked. The
  corrections of the staging data and of the response land in the configuration unit above the first partition,
  those of the BCID registers in the head of the channel between the bunch-group block and the first partition,
  where the input stage's BCID registers sit, and those of the bunch-group byte next to ``bg_bits`` between the two
  rows of table macros.

Clock and scan
  Each new register takes its clock, reset and scan enable from a register of the configuration unit whose clock and
  reset pins have exactly the new register's functions. A register on a gated leaf (``CMD_TIME``) therefore never
  qualifies. Of those leaves, the one whose buffer lies nearest to where the new register's logic puts it is chosen,
  leaves whose buffer lies in a channel narrower than 70 um between macros last, a leaf takes at most three new
  sinks, and the register is then pulled towards that buffer. The new sinks arrive
  with their neighbours, inside the repair stage's sink window and outside both scheduled groups. The new registers
  are scan flops of their own size and join the chain behind the nearest such register, in the order of a walk
  from it, which makes that chain 13 flops longer.

Repairs
  Every net whose pins did not change is left alone, and every cell of the routed top keeps its place. A cell of the
  routed top on a touched net may take a larger size where it fits in place, and otherwise keeps its old one. The
  new and rewired nets are repaired for slew, capacitance and setup by buffers and by sizing the new cells, and hold
  is repaired with the flow's 0.08 ns margin at ff, in both modes, because the flow's constraints leave
  ``scan_en`` free. The hold paths to watch are the new scan links between the 13 registers and the short staging
  data paths. The BCID registers lie 60 to 300 um from the configuration unit, so the paths out of
  ``bcid_offset`` are short too, and their hold is repaired like the rest.

Routing
  The wires of every new or rewired net, and of every net on a cell of the routed top that the repair resized, are
  removed, and global routing routes them around the untouched wires, with no reserve on met2 (the flow keeps 0.15
  of it). It overflows in the head of the channel of the BCID registers, and detailed routing clears that. No
  untouched net is taken off its wires: planning the nets across the overflowing squares again cleared the global
  route, but sent those nets round the congestion with up to five times their old capacitance. Detailed routing and
  the antenna rounds follow, as in the repair stage.

Post-route repair
  The routed database is extracted at ss and ff, and every net that the ECO routed is repaired again for slew and
  capacitance with the first repair's margins; a cell of the routed top whose larger size does not fit in place keeps
  its size and its net is buffered instead. The nets that change are routed again, the antenna rounds follow, and
  then the fill. The extraction runs on a copy of the database in an OpenROAD of its own, because
  ``extract_parasitics`` drops the router's min-area patches from the wires that it reads. On the committed script's
  run (trial 26 of the record c1) 27 pins stay over the slew limit at ss, which is why the level is not signed off.

Sign-off
  ``bedale_ctp_eco1`` has the top's limits. Its ``[frozen]`` table compares the result with release 1.1.1's final
  routed top. The ports, pins, pin order, outline, placement and clock tree are kept, except the removed cells and
  the new clock sinks, which ``eco/eco1/frozen.py`` lists from the ECO's run. ``equiv`` compares the final netlist with the patched
  RTL's synthesis and ``rtl`` with the patched RTL. The ECO's own goals bound the cells added, removed, resized and
  moved and the nets rerouted. The project's own checks run on the ECO's database as well as on release 1.1.1's.
