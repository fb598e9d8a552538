Bedale-CTP interface
====================

A host, the links and the readout see ``bedale_ctp`` through the ports and registers below. The cycle timing and the
rules behind each field are in *Bedale-CTP specification*. Times ``T(n) + k`` count core cycles from the edge at which
crossing ``n`` is sampled.

Ports
-----

All ports are registered next to their pins, and no output is driven by logic after its register.

================  ====  =====  =========  =========================================================
port              dir   width  clock      function
================  ====  =====  =========  =========================================================
clk_core          in    1                 core clock, 80.16 MHz
clk_ro            in    1                 readout clock, 62.5 MHz, asynchronous to clk_core
scan_clk          in    1                 scan shift clock, 20 MHz
rst_core_n        in    1      async      core reset, active low, at least 200 ns
rst_ro_n          in    1      async      readout reset, active low, at least 200 ns
scan_mode         in    1      static     test mode: scan_clk drives both trees, resets bypass their synchronizers
scan_en           in    1      scan_clk   scan shift enable
scan_in           in    8      scan_clk   scan chain inputs
scan_out          out   8      scan_clk   scan chain outputs
trig_in           in    64     clk_core   trigger inputs, held for the crossing
trig_orbit        in    1      clk_core   orbit strobe, high in the crossing that gets BCID_OFFSET
trig_bc           in    1      clk_core   high in the first core cycle of each crossing
link_data         out   64     clk_core   four link words, link k on bits 16k+15:16k
link_busy         in    32     clk_core   busy inputs, sampled every cycle
cfg_in_data       in    16     clk_core   request words
cfg_in_valid      in    1      clk_core
cfg_in_ready      out   1      clk_core
cfg_out_data      out   16     clk_core   response words
cfg_out_valid     out   1      clk_core
cfg_out_ready     in    1      clk_core
log_data          out   32     clk_ro     record words, word 0 first
log_valid         out   1      clk_ro
log_ready         in    1      clk_ro
================  ====  =====  =========  =========================================================

Observable timing
-----------------

======================================  =====================================================================
event                                   timing
======================================  =====================================================================
inputs of crossing n sampled            T(n), the edge with trig_bc high at the pin
link words, slot 0 of crossing n        registered at T(n) + 6, on link_data until T(n) + 7
link words, slot 1 of crossing n        registered at T(n) + 7, on link_data until T(n) + 8
busy of crossing n                      link_busy as sampled at T(n) + 3
log busy of crossing n                  fill after edge T(n) + 2 at least 510
record of crossing n counted in fill    from T(n) + 6
======================================  =====================================================================

Global registers
----------------

Addresses 0x0000 to 0x00FF. Unlisted addresses and unlisted bits read 0 and ignore writes (for example CMD_TIME bits
14:12 and CONTROL bits 3:1).

=======  ===========  ======  ==================================================================================
address  name         access  fields
=======  ===========  ======  ==================================================================================
0x0000   INFO         R       [15:8] version (2; 1 in releases 1.0 and 1.1), [3:0] PARTITIONS
0x0001   STATUS       R/W1C   [0] BCID locked, [1] BCID error (sticky), [2] command late (sticky), [3] log busy.
                              Writing 1 to bit 1 or 2 clears it.
0x0002   BCID         R       [11:0] BCID of the crossing in S0
0x0003   ORBIT_LO     R       orbit count bits 15:0
0x0004   ORBIT_HI     R       orbit count bits 31:16
0x0005   LOG_FILL     R       [9:0] records in the log
0x0006   CMD_FILL     R       [4:0] commands in the queue
0x0007   CMD_TIME     R/W     [15] next free slot, [11:0] BCID. A BCID above 3563 with bit 15 low is refused
                              (bad value) and the register keeps its value.
0x0008   CMD_PUSH     W       [13:0] payload. Queues the payload with the current CMD_TIME (queue full when 16
                              are queued). Reads 0.
0x0009   BCID_OFFSET  R/W     [11:0] BCID of the crossing with the orbit strobe, reset 0. A value above 3563 in
                              bits 11:0 is refused (bad value) and the register keeps its value; bits 15:12 are
                              ignored. A write that is not refused unlocks the BCID. Added by ECO 1 (release
                              1.2); in release 1.1.1 it reads 0.
=======  ===========  ======  ==================================================================================

Bunch-group table
-----------------

Addresses 0x1000 to 0x1FFF, entry ``a - 0x1000``, data bits 7:0 (bits 15:8 are ignored on write and read as 0).
The entry at BCID ``b`` is the bunch-group byte of crossings with that BCID. The table is undefined after
``rst_core_n``.

Partition registers
-------------------

Partition ``p`` has addresses 0x8000 + 0x100 ``p`` + offset. Unlisted offsets read 0 and ignore writes. All registers
reset to 0.

==============  =============  ======  =========================================================================
offset          name           access  fields
==============  =============  ======  =========================================================================
0x00 to 0x05    XBAR           R/W     crossbar selects, packed: select ``i`` is bits ``6i+5 : 6i`` of the 96-bit
                                       value {XBAR[5], ..., XBAR[0]}
0x06 to 0x0D    INPUT_MASK     R/W     type ``t`` at 0x06 + ``t``: 16-bit mask over the crossbar outputs
0x0E to 0x15    PRESCALE       R/W     type ``t`` at 0x0E + ``t``: 16-bit prescale value, 0 disables the type.
                                       A write clears the type's counter.
0x16 to 0x19    BG_MASK        R/W     0x16 + ``j``: [7:0] type 2j, [15:8] type 2j+1, masks over the bunch-group
                                       byte
0x1A            CONTROL        R/W     [0] enable, [7:4] link mask, [15:8] deadtime in crossings
0x1B            BUSY_MASK_LO   R/W     mask over link_busy[15:0]
0x1C            BUSY_MASK_HI   R/W     mask over link_busy[31:16]
0x1D            BUCKET_SIZE    R/W     [7:0] bucket 0, [15:8] bucket 1. A size of 0 disables the bucket.
0x1E            BUCKET0_LEAK   R/W     leak period of bucket 0 in crossings, 0 never leaks. A write restarts its
                                       leak counter.
0x1F            BUCKET1_LEAK   R/W     the same for bucket 1
0x20            ACCEPT_LO      R       accept count bits 15:0
0x21            ACCEPT_HI      R       accept count bits 31:16
0x22            BUCKET_LEVEL   R       [7:0] bucket 0 level, [15:8] bucket 1 level
==============  =============  ======  =========================================================================

Where requests meet
-------------------

=====================================================  =========================================================
requests                                               outcome
=====================================================  =========================================================
table write and table read for a crossing              never on one edge (separate macro cycles). Which crossing
                                                       first uses the new entry is not specified.
register write and a decision that uses the register   either order. A CONTROL write can fall between an accept's
                                                       enable and link mask and its deadtime, which is taken one
                                                       edge later, so the accept can have the old enable and
                                                       mask and the new deadtime.
two commands due in one crossing, slot 0 free          the first in slot 0, the second in slot 1
two commands due in one crossing, accept in slot 0     the first in slot 1, the second in the next crossing's
                                                       first free slot, late flag set
accept and command in slot 0                           the accept, and the command moves to slot 1
command pushed a few crossings before its BCID         this crossing when its T(n) + 5 is the push's edge W + 2
                                                       or later (T(n) at W - 3 or later), otherwise one orbit
                                                       later
push to a full queue                                   refused, status queue full, the queue is unchanged. The
                                                       push applied at W is judged against the queue as it stood
                                                       after W - 1, and a leaving command counts until the edge
                                                       that puts it on the links, so a command decided two edges
                                                       before the push can still make the queue full.
BCID_OFFSET write and an orbit strobe                  a strobe sampled at the write's edge W or later locks at
                                                       the new offset without error; one sampled at W - 1 is
                                                       checked against the old offset
log fill at threshold and an accept in flight          the accept is logged, and the log never exceeds 511
rst_core_n in mid-packet                               the packet is lost without an answer, and a waiting
                                                       answer is dropped
rst_core_n or rst_ro_n in mid-readout                  as listed in *Bedale-CTP specification*, *Resets*
=====================================================  =========================================================
