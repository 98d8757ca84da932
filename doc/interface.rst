.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------

=====================================
Jacana-FXR interface specification
=====================================

1 Overview
==========

Jacana-FXR takes four 100G FlexE instances that an OTN demapper has
recovered from four ODUflex in crunched form, with the unavailable
calendar slots removed and the overhead blocks kept. For each instance it
restores the full 100GBASE-R block rate, puts the overhead blocks back at
their positions and an error control block into every unavailable slot.
The top level then aligns the four instances on the overhead multiframe
and hands the group to the FlexE demux.

The block has two levels. The partition ``fxr_recon`` handles one
instance and is placed four times (``u_recon_0`` to ``u_recon_3``). The
top ``fxr_top`` holds the partitions, the deskew buffers, the alignment
logic and the register-ring stop.

Every figure in this document is normative. Numbers that a testbench
needs are given here once.

2 Clocks and resets
===================

The block has two clocks and two resets. They are listed below.

============== ============= ==================================================
Signal         Rate          Use
============== ============= ==================================================
``clk``        937.5 MHz     every partition register, the deskew, alignment,
                             top registers and the core side of the ring stop
``ring_clk``   100 MHz       ring side of the ring stop, asynchronous to clk
``rst_n``      async, low    core reset
``ring_rst_n`` async, low    ring reset
============== ============= ==================================================

2.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. Each partition gets the synchronized reset
through one more register, so the partition port ``rst_n`` is synchronous
to ``clk``. The minimum assertion is 30 ns (29 ``clk`` cycles). This is
three ``ring_clk`` cycles, so that the ring side always sees a core reset
through its own two-stage synchronizer and answers core accesses during
it with an error response.

From the second ``clk`` edge after ``rst_n`` falls until three cycles
after its release the outputs are held at their reset values (``dmx_count`` = 0,
``dmx_aligned`` = 0), inputs on the ``dmp_`` ports are ignored and every
partition and top register returns to its reset value. The ring keeps
running.

The release is counted in ``clk`` edges after ``rst_n`` rises. The
synchronizer releases at the second edge and the partition port
``rst_n`` rises at the third. Blocks and rate words on the ``dmp_`` ports
that are sampled at the first three edges are dropped, and those sampled
at the fourth edge are the first taken.

2.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer on ``ring_clk``. The minimum assertion is 30 ns
(three ``ring_clk`` cycles). It clears the ring side of the stop: the
stop number, the words held in the stop's forwarding registers and a
response that has not yet left. From the first ``ring_clk`` edge after
``ring_rst_n`` falls, ``ring_out_valid`` is 0 and words on the
``ring_in_`` ports are dropped. The core keeps running and
its registers keep their values. A write that the core side has already
taken completes. No response is sent for a command whose response had not
left the stop. A data word whose header was dropped during the reset is
forwarded by the unnumbered stop, so the master discards a data word that
follows no header.

2.3 First access after a reset
------------------------------

Each reset ends for the logic behind it when its synchronizer releases,
at the second edge of its clock after the pin rises, and every port
is judged from then on. After ``ring_rst_n`` rises, a word sampled at
the first two ``ring_clk`` edges is dropped and the word sampled at the
third edge is taken. The stop is then unnumbered and forwards every word
until an enumerate command reaches it (section 6.3).

After ``rst_n`` rises, the core side of the stop reports ready within six
``clk`` cycles, and the ring side sees it two ``ring_clk`` edges later.
A command to a core target whose header the stop samples at the first
``ring_clk`` edge after ``rst_n`` rises is refused, one sampled at the
second edge may be refused, and one sampled from the third edge on is
served. A command that the reset cut (section 6.3) can hold the core side
back longer, because the core side waits until the stop has withdrawn
its request. The stop then serves commands from the edge at which the
next stop samples the cut command's ERROR response, and a command sampled
one edge earlier can still be refused. A refused command gets the answer
of the order rule in section 6.3. It is BUSY while the stop is busy, for
example while the ERROR response of a command cut by the reset still
waits for a free slot, and ERROR otherwise. A partition register request
in the first ``clk`` cycle after the partition's ``rst_n`` rises is
served.

3 Block formats
===============

Every block is 66 bits: a sync header in bits [65:64] and a payload in
bits [63:0]. A bus of two blocks carries lane 0 in bits [65:0] and lane 1
in bits [131:66]. Lane 0 comes first in stream order.

3.1 Overhead block
------------------

An overhead block is a control block with the fields below. Every
overhead block of the stream has this form. The overhead locator
recognizes a block as an overhead block when the sync header is 10, the
type is 0x4B and the O code is 0x5, whatever the other bits hold.

=========== ======== ===================================================
Bits        Field    Meaning
=========== ======== ===================================================
[65:64]     SH       2'b10
[7:0]       TYPE     0x4B
[8]         C        calendar in use (0: A, 1: B)
[9]         OMF      0 in frames 0 to 15 of a multiframe, 1 in 16 to 31
[10]        CR       calendar switch request
[11]        CA       calendar switch acknowledge
[12]        SF       1 in the first overhead block of a frame
[31:13]     --       don't care
[35:32]     OCODE    0x5
[63:36]     --       don't care
=========== ======== ===================================================

A frame has eight overhead blocks and a multiframe has 32 frames, so a
multiframe holds 256 overhead blocks. The first overhead block of a
multiframe has SF = 1 and OMF = 0, and the block with SF = 1 before it
had OMF = 1.

3.2 Error control block
-----------------------

The error control block is the 100GBASE-R block with sync header 10, type
0x1E and eight /E/ characters (7'h1E), written ``{2'b10, {8{7'h1E}}, 8'h1E}``
with the type in payload bits [7:0].

3.3 Stream structure
--------------------

The full-rate instance stream repeats an overhead period of 20n+1 blocks:
one overhead block, then n calendar rounds of 20 slots (slot 0 first). The
spacing n is the SPACING register (1023 at reset). A slot is unavailable
when its bit is set in the mask in use. With k available slots, the
crunched stream that the demapper delivers keeps the overhead block and
the k available slots of each round, so an overhead period is kn+1
crunched blocks. The output-to-input block ratio is therefore

   R = (20n + 1) / (kn + 1)

which is exact over each overhead period. At n = 1023 and k = 20, R = 1;
at n = 1 and k = 10, R = 21/11; at k = 0, R = 20n+1.

4 Partition fxr_recon
=====================

4.1 Ports
---------

The partition's ports are listed below. Every input but ``rst_n``,
``scan_en`` and ``scan_in`` is registered at the pin, and every output
comes from a register.

==================== ===== ====== =====================================================
Port                 Dir   Bits   Meaning
==================== ===== ====== =====================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronous reset, active low
``dmp_block``        in    132    two crunched blocks, lane 0 in [65:0]
``dmp_count``        in    2      valid lanes: 0 none, 1 lane 0, 2 both, 3 taken as 2
``dmp_rate``         in    24     rate word (section 4.5)
``dmp_rate_valid``   in    1      rate word strobe, one cycle
``out_block``        out   132    two output blocks, lane 0 in [65:0]
``out_count``        out   2      valid output lanes, 1 or 2 (0 in reset and the cycle after)
``out_mf_start``     out   2      bit i: lane i carries the first overhead block of a multiframe
``out_locked``       out   1      multiframe lock held and buffer centred
``reg_req``          in    1      register request, one cycle
``reg_write``        in    1      1: write, 0: read
``reg_addr``         in    8      word address
``reg_wdata``        in    32     write data
``reg_ack``          out   1      response, exactly two cycles after reg_req
``reg_rdata``        out   32     read data while reg_ack is 1, else 0
``scan_en``          in    1      scan shift enable
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs (tied low before stitching)
==================== ===== ====== =====================================================

4.2 Input stage and overhead locator
------------------------------------

Blocks are taken in stream order, lane 0 before lane 1. Every received
block is written to the elastic buffer, whatever the lock state, together
with its sync header and an even-parity bit over its 64-bit payload.

The locator checks the spacing of overhead blocks in the crunched stream.
After an overhead block whose C bit names mask M, the next overhead block
is expected kn+1 blocks later, where k is the number of available slots
in M. The frame lock machine is shown below.

=========== ====================================== ===========================
State       At the expected position               Elsewhere
=========== ====================================== ===========================
HUNT        (no expectation) an overhead block     ignored
            starts PRESYNC with one found
PRESYNC     overhead block: one more found; the        ignored
            third found, counting the one from
            HUNT, gives LOCK; otherwise HUNT
LOCK        overhead block: misses cleared;        ignored
            otherwise one more miss, and three
            misses in a row give HUNT
=========== ====================================== ===========================

At a miss in LOCK the next position is taken from the last overhead block
found. Frame lock (STATUS.FRAME_LOCK) is the LOCK state. OH_FOUND counts
the overhead blocks found at expected positions in LOCK, not the one
that completes it. Writes of SPACING and the masks reach the locator
from the fourth cycle after ``reg_req``. A write changes the spacing
counted from the next overhead block found or missed, not a position
already expected.

Multiframe lock needs frame lock. In frame lock every expected position
after the one that completes frame lock advances an overhead index from
0 to 255, whether its block is an overhead block or not. The locator
takes "the block with SF = 1 before it" (section 3.1) to be the block at
the expected position eight positions earlier, which is the first
overhead block of the previous frame, and reads its OMF bit whatever its
SF bit holds. A position without an overhead block, and every position
before the last return to HUNT, counts as OMF = 0. A lost SF bit
therefore delays multiframe lock and never moves it to another frame. A
block at an expected position that starts a multiframe while the index
is not yet synchronized sets the index to 0. Before multiframe lock, a block at
index 0 that does not start a multiframe clears the synchronization. When the index next
returns to 0, and the block there again starts a multiframe, multiframe
lock is set. In multiframe lock, two multiframe positions in a row whose
block does not start a multiframe clear it and the index
synchronization. Loss of frame lock clears both at once. Each loss of frame or multiframe lock counts once in LOCK_LOSS,
and a loss of frame lock that also ends multiframe lock counts once.

4.3 Elastic buffer and centring
-------------------------------

The buffer holds EB_DEPTH blocks in two banks of 128 x 64 macros.
EB_DEPTH is 512 (two macros a bank) in the base and ECO revisions and
1,024 (four macros a bank) in the deep-buffer derivative. Two blocks
written in one cycle go to different banks, and so do two blocks read in
one cycle. A macro entry is read only at least one cycle after it was
written, so a read and a write of one address never meet in one
cycle.

The fill is the number of blocks written and not yet emitted. The latency
is the fill counted in output positions, fill x R. The read side has two
states.

IDLE
   ``out_locked`` is 0 and every output lane carries the error control
   block. Once multiframe lock is held, with RATIO_READY set and
   CENTRE_FAIL clear, the buffer address of the next block that starts a
   multiframe is recorded (the block that sets multiframe lock counts).
   Blocks before it are discarded, so FILL counts from the recorded
   block. When the latency counted from that block reaches the target of
   256 output positions (at either depth), and at least seven cycles
   after the record, the read side starts at that block as overhead
   position 0 of a multiframe and enters RUN two cycles later.

   While STATUS.RATE_HOLD is 1 (section 4.5) the read side is held in
   IDLE as by CTRL.RECENTRE, so it drops a recorded multiframe start and
   makes no start. The hold begins and ends one cycle after RATE_HOLD
   rises and falls. After a restart of the divider in IDLE it therefore
   records the next multiframe start only once a rate word has been
   received after the restart, and RUN begins at 256 positions of the new
   ratio, with an increment made from that rate word.

RUN
   Output positions follow section 4.4. ``out_locked`` is 1 from the
   cycle whose lane carries that first overhead block.

In RUN the fill is compared every cycle with a low limit of 8 blocks and
a high limit of EB_DEPTH - 8 blocks (504 at 512, 1,016 at 1,024). The
limits are the prefetch depth of 6 plus two. A fill outside them, or a
block needed by the output that is not yet back from the macros, is a
breach: the read side returns to IDLE within three cycles and counts it
once in BREACH. Loss of multiframe lock, an overhead position whose
buffered block is not an overhead block (section 4.4) and a write of
CTRL.RECENTRE also return it to IDLE. No block is repeated or emitted
out of order in the output stream, and after a return to IDLE no block
that was written before the return is emitted. Valid blocks can still
leave for up to three cycles after the breach, before ``out_locked``
falls.

The read side stays in IDLE, with STATUS.CENTRE_FAIL set, while the
target fill, 256 / R blocks, is below 10. This happens only at k = 0 with
n > 1. Such a partition never reports ``out_locked``, so the alignment
stays in WAIT (section 6.2): at n > 1 every instance of the group needs
an available slot. At n = 1023 and k = 1 the target fill is 12.8
blocks. One buffered block is R positions (about 20 at k = 1). LATENCY
is f x R', truncated, where f is the fill four cycles earlier (five in
the cycle after a rate word) and R' is R rounded down to 16 fractional
bits, so the two fields of one read can differ.

4.4 Output positions
--------------------

In RUN every output lane is one position of the full-rate stream:
overhead position, available slot or unavailable slot, in the order of
section 3.3, with the mask that STATUS.ACTIVE_SEL names. An overhead
position and an available slot each take the next buffered block. An
unavailable slot takes the error control block and no buffered block.

A buffered block is replaced by the error control block, and counted in
PARITY, when its parity does not match its payload. A block taken at an
overhead position that is not an overhead block is replaced by the error
control block, counted in MISPLACE, and the read side returns to IDLE.
From that block on every lane carries the error control block. PARITY
and MISPLACE both count where both apply. Lane 1 of a cycle with
``out_count`` = 1 carries the error control block.

``out_mf_start[i]`` is 1 when lane i carries overhead position 0 of a
multiframe. The multiframe start predictor flag (STATUS.MF_NEXT) is 1 in
one cycle for each multiframe start in RUN, the start at which RUN
begins included. This is the predictor's cycle before the start, in
which either the next cycle's lane 0 or this cycle's lane 1 will carry
it, and the output follows the predictor by three cycles. For a start
on lane 1 of cycle s the flag is 1 in cycle s - 3, and for a start on
lane 0 of cycle s in cycle s - 4. STATUS.TX_C holds the C bit of the last
overhead block emitted intact. ``out_mf_start`` stays 1 on a
multiframe-start block that fails parity.

In the base revision the active mask select follows CTRL.MASK_SEL: a
write takes effect on the predictor from the third cycle after
``reg_req``. Writes of MASK_A and MASK_B reach the predictor from the
second cycle after ``reg_req``. The following positions use the new mask. A write that
changes the select also restarts the ratio divider, and in IDLE the read
side then waits for a rate word (section 4.3). Section 8 gives the ECO
revision's rule for the select.

4.5 Rate and phase
------------------

``out_count`` is 1 or 2 in every cycle outside reset, in IDLE too. Over
any 3,000 cycles after the feed-forward has settled it averages 5/3
within 0.5%.

The rate word on ``dmp_rate`` is the crunched input rate in blocks per
``clk`` cycle, unsigned with 22 fractional bits (5/3 is 24'h6A_AAAB). It
is taken when ``dmp_rate_valid`` is 1. The feed-forward increment is the
rate word times R, less one emit a cycle, clamped to [0, 1 - 2^-24].
Until the first rate word after reset it is 2/3 (five blocks every three
cycles).

A proportional-integral trim on the latency, active in RUN, holds the
latency at 256 output positions. The proportional gain is 2^-9 emits a
cycle per position and the integral gain 2^-20, with the integral
limited to +/- 2^-8 and the error to +/- 511 positions. In IDLE the trim
is zero and the integral is frozen. The trim is limited to +/- 2^-8
emits a cycle (0.23% of the rate), so a demapper burst fills the buffer
up to its high limit instead of speeding the output past the bound below. Within 20,000 cycles of entering RUN,
with an input rate within 100 ppm of its rate word, the latency stays
within 256 +/- 40 positions (LATENCY field of FILL).

After a change of the active select, or a write of SPACING, MASK_A or
MASK_B, the ratio divider restarts (STATUS.RATIO_READY falls). From
then until the divider has finished and a rate word has been received
after the change, the increment is held at its last value and the
integral term is frozen (STATUS.RATE_HOLD is 1). The output rate then
stays at its value from before the change. RATIO_READY returns 35
cycles after the change. A rate word in the same cycle as a change
counts as received after it. After a core reset the divider runs for
the reset values, so RATIO_READY rises 35 cycles after the partition's
reset ends, and RATE_HOLD stays 0.

5 Partition registers
=====================

5.1 Register bus
----------------

``reg_req`` is a one-cycle request. ``reg_ack`` rises exactly two cycles
later, with read data on ``reg_rdata`` for a read and zero for a write.
A read returns the register's value in the cycle after ``reg_req``.
A request may come in every cycle. A read returns the value after every
earlier write. A write to a read-only register, and a request to an
address not listed, are acknowledged and change nothing; a read of such
an address returns 0. Bits outside the listed fields read 0, and
writes to them are ignored. No request is acknowledged while ``rst_n``
is low.

Event counters are 32 bits and wrap. A write sets a counter to the
written value. An event in the same cycle as the write is lost.

5.2 Register map
----------------

The partition registers are listed below by word address.

======= ============ ===== ========== =============================================
Addr    Name         Type  Reset      Fields
======= ============ ===== ========== =============================================
0x00    ID           RO    0x46585231 identity
0x01    CTRL         RW    0          [0] MASK_SEL, [1] INJECT_PARITY (write 1,
                                      reads 0), [2] RECENTRE (write 1, reads 0)
0x02    SPACING      RW    1023       [9:0] n; a write of 0 stores 1
0x03    MASK_A       RW    0          [19:0] bit i = 1: slot i unavailable
0x04    MASK_B       RW    0          [19:0] as MASK_A
0x05    STATUS       RO    0          see below
0x06    FILL         RO    0          [10:0] fill in blocks, [31:16] latency in
                                      positions (section 4.3, saturates at
                                      65535)
0x07    RATE         RO    0          [23:0] last rate word received
0x08    LOCK_LOSS    RW    0          counter
0x09    BREACH       RW    0          counter
0x0A    PARITY       RW    0          counter
0x0B    MISPLACE     RW    0          counter
0x0C    OH_FOUND     RW    0          counter: overhead blocks at expected
                                      positions in frame lock
0x0D    RX_BLOCKS    RW    0          counter: blocks received
======= ============ ===== ========== =============================================

INJECT_PARITY inverts the stored parity bit of the first block that
reaches the buffer's write stage from the third cycle after
``reg_req``, so that block leaves as an error control block and counts
in PARITY (section 4.4), unless it is written before a return to IDLE
and never emitted. Writes before that block arrives mark it once.

The STATUS bits are listed below.

====== ============== ==================================================
Bit    Name           Meaning
====== ============== ==================================================
0      FRAME_LOCK     overhead spacing lock
1      MF_LOCK        multiframe lock
2      OUT_LOCKED     as ``out_locked``
3      ACTIVE_SEL     mask in use at the output (0: A, 1: B)
4      RX_C           C bit of the last overhead block found
5      RX_CR          CR bit of the last overhead block found
6      RX_CA          CA bit of the last overhead block found
7      MF_NEXT        multiframe start predictor flag (section 4.4)
8      TX_C           C bit of the last overhead block emitted
9      RATIO_READY    divider finished for the current n and mask
10     RATE_HOLD      increment held after a change (section 4.5)
11     CENTRE_FAIL    target fill below 10 blocks
====== ============== ==================================================

6 Top fxr_top
=============

6.1 Ports
---------

The top's ports are listed below. Instance i uses bits [i*132 +: 132] of
``dmp_block``, bits [i*2 +: 2] of ``dmp_count``, [i*24 +: 24] of
``dmp_rate`` and bit i of ``dmp_rate_valid``. ``dmx_block`` carries
instance i in bits [i*132 +: 132], each with lane 0 in its low 66 bits.

====================== ===== ====== ================================================
Port                   Dir   Bits   Meaning
====================== ===== ====== ================================================
``clk``                in    1      core clock
``rst_n``              in    1      core reset, asynchronous, active low
``ring_clk``           in    1      ring clock
``ring_rst_n``         in    1      ring reset, asynchronous, active low
``dmp_block``          in    528    crunched blocks, two lanes per instance
``dmp_count``          in    8      valid lanes per instance
``dmp_rate``           in    96     rate word per instance
``dmp_rate_valid``     in    4      rate word strobe per instance
``dmx_block``          out   528    aligned blocks, two lanes per instance
``dmx_count``          out   2      valid lanes, common to all instances (0 to 2)
``dmx_mf_start``       out   2      lane carries the multiframe start in all four
``dmx_aligned``        out   1      the four instances are aligned
``ring_in_valid``      in    1      ring word valid
``ring_in_sop``        in    1      ring word is a header
``ring_in_data``       in    32     ring word
``ring_out_valid``     out   1      ring word valid
``ring_out_sop``       out   1      ring word is a header
``ring_out_data``      out   32     ring word
``scan_en``            in    1      scan shift enable
``scan_in``            in    20     scan chain inputs
``scan_out``           out   20     scan chain outputs (tied low before stitching)
====================== ===== ====== ================================================

6.2 Deskew and alignment
------------------------

Each instance has a deskew slice of 256 blocks. A slice writes the
partition's output blocks while that partition's ``out_locked`` is 1,
with the sync header, parity and multiframe start flag of each.

The alignment has three states. In WAIT it waits until all four
partitions report ``out_locked``. It then clears the slices, and each
slice records the address of the first multiframe start that it writes.
A slice whose fill passes 252 blocks before all four have recorded
one restarts the capture, without a count, because a capture that begins
between the instances' multiframe starts misses one of them. When all four
have recorded one, each read pointer starts at its
slice's recorded address, SKEW records the largest fill minus the
smallest, and the alignment enters READ. In READ every cycle reads the
same number of blocks from each slice, the least of 2 and each slice's
fill, and ``dmx_aligned`` is 1 from the first cycle that carries the four
multiframe starts.

The group returns to WAIT, with ``dmx_aligned`` at 0 and one count in
REALIGN, when a partition drops ``out_locked``, a slice's fill exceeds 252
blocks, the four multiframe start flags of one lane differ, or
CTRL.REALIGN is written in READ or during the capture. A write of
CTRL.REALIGN in WAIT does nothing. While ``dmx_aligned`` is 0,
``dmx_count`` and ``dmx_mf_start`` are 0 and ``dmx_block`` is 0. While
aligned, a cycle with no read gives ``dmx_count`` = 0, and lanes at or
above ``dmx_count`` carry zero.

A block whose parity does not match is sent as the error control block
and counted in the top's PARITY register.

The deskew covers a residual skew between instances of 160 blocks
(about 102 ns): the 256 entries less 80 for the latency bands of two
partitions (2 x 40, section 4.5), 8 for the pipelines and phase jitter,
and 8 for the overflow limit and sigma-delta steps.

6.3 Register ring
-----------------

The ring carries one 32-bit word a ``ring_clk`` cycle, with a valid and a
start-of-command flag. A header word has ``ring_in_sop`` = 1. The header
fields are listed below.

=========== ========= =================================================
Bits        Field     Meaning
=========== ========= =================================================
[31:30]     OP        00 read, 01 write, 10 enumerate, 11 response
[29:26]     STOP      stop number
[25:22]     TAG       master's tag, copied into the response
[21:20]     STATUS    responses: 00 OK, 01 ERROR, 10 BUSY
[19:11]     --        zero
[10:8]      TARGET    0 top registers, 1 to 4 partitions 0 to 3
[7:0]       ADDR      word address in the target
=========== ========= =================================================

A write is a header and one data word in the next slot. A read and an
enumerate are a header alone. A write header whose next slot carries no
data word is answered ERROR and writes nothing, so the register keeps its
value. A response header copies TAG, TARGET and ADDR and carries
the stop's number. A read with status OK is followed by its data word;
every other response is one word.

An enumerate header gives its STOP field to every stop it reaches in
turn: each takes the number and forwards the header with STOP increased
by one, modulo 16. A stop with no number
forwards every other word. Every word that a stop does not take passes
through it with a delay of two ``ring_clk`` cycles.

A stop takes a read or write whose STOP is its number. It handles one
command at a time. A command that arrives while one is in flight, or
while its response has not yet left, is answered at once in its own slot
with a BUSY response, and the data word of a busy write is removed. A
command to a core target while the core is in reset, or before it is
ready again (section 2.3), is answered the same way with ERROR, and so is
a command to a target above 4. Where more than one applies, a target
above 4 gives ERROR, then a busy stop gives BUSY, then a core in reset
gives ERROR.

A taken command crosses into ``clk`` by a four-phase request and
acknowledge, runs on the target's register bus and crosses back. The
response then waits in the stop for free slots: a one-word response for
one empty slot, a two-word response for two empty slots in a row. An OK
response enters the ring between 6 and 10 ``ring_clk`` cycles (7 and 10
for a write) after the command's header reached the stop's input, if the
ring has such slots then. The stop takes a new command once its response
has left and the handshake has returned to idle, at most 14 cycles after
the command's header.

An ERROR response leaves sooner, and also waits for a free slot. For a
write header without its data word it enters the ring 4 cycles after the
header. For a command cut by a core reset it enters 4 or 5 cycles after
the first ``ring_clk`` edge after ``rst_n`` falls, and never sooner than
4 cycles after a read header or 5 after a write header. It is 4 when the
core side has dropped ready before that edge, which it does within two
``clk`` cycles of the reset. A header that the stop samples one edge
before the next stop samples such an ERROR response already finds the
stop free.

Every time in this section is counted from the ``ring_clk`` edge at which
the stop samples the header to the edge at which the next stop samples
the response.

The master keeps one command in flight per stop, matches responses by
stop and tag, retries a BUSY or ERROR response, and leaves at least two
consecutive empty slots in every 16 for responses.

6.4 Top registers
-----------------

The top registers are listed below by word address, on target 0. Their
bus behaves as in section 5.1.

======= ============ ===== ========== =============================================
Addr    Name         Type  Reset      Fields
======= ============ ===== ========== =============================================
0x00    ID           RO    0x46585430 identity
0x01    CTRL         RW    0          [0] REALIGN (write 1, reads 0),
                                      [1] INJECT_PARITY (write 1, reads 0):
                                      marks the next block that slice 0
                                      writes, which, if it is read, leaves as
                                      the error control block and counts in
                                      PARITY
0x02    STATUS       RO    0          [0] ALIGNED, [4:1] partition out_locked,
                                      [8:5] multiframe start recorded per
                                      slice, held until the alignment returns
                                      to WAIT
0x03    SKEW         RO    0          [8:0] skew in blocks at the last alignment
0x04    REALIGN      RW    0          counter
0x05    PARITY       RW    0          counter
0x06    FILL0        RO    0          [8:0] fill of slice 0
0x07    FILL1        RO    0          [8:0] fill of slice 1
0x08    FILL2        RO    0          [8:0] fill of slice 2
0x09    FILL3        RO    0          [8:0] fill of slice 3
======= ============ ===== ========== =============================================

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given below.

============================================ ==========================================
Case                                         Outcome
============================================ ==========================================
Buffer read and write near one address       Never in one cycle: reads trail writes by
                                             at least two entries, else a breach
Counter write and counter event, same cycle  The write wins; the event is lost
Mask-select write                            The predictor uses the new mask from the
                                             third cycle after reg_req; divider restarts
                                             (base revision, section 8.4 for the ECO)
Write of a mask or SPACING in RUN            Divider restarts, increment held (4.5)
Ring command while the stop is busy          BUSY response in the command's slot
Two commands to one stop back to back        First taken, second answered BUSY
Ring command during a core reset             ERROR response in the command's slot,
                                             BUSY while the stop is busy (2.3)
Core reset during a ring transfer            OK if the access finished before the
                                             reset was seen, else ERROR; a write may
                                             or may not have taken effect
Ring reset during a ring transfer            No response; a write handed to the core
                                             completes
Two-word response and an upstream word       The response waits for two empty slots
Access in the first cycle after a reset      Served (ring: after ready, section 2.3)
INJECT_PARITY and RECENTRE in one write      Both act; the marked block may be dropped
============================================ ==========================================

8 Revisions
===========

The block ships in two revisions. They differ only in when the active
mask select follows CTRL.MASK_SEL, and everything else in this document
holds for both. The base revision switches at the register write
(section 4.4). The ECO revision holds the switch until the multiframe at
which the transport changes calendar, so that a resize of the transport
is hitless. The deep-buffer derivative (section 4.3) switches as the
base revision does.

8.1 Deferred mask switch
------------------------

In the ECO revision a write of CTRL.MASK_SEL arms the switch and leaves
the active select alone. The switch is armed while CTRL.MASK_SEL differs
from STATUS.ACTIVE_SEL. The last write counts, so a later write of the
active copy disarms the switch.

The overhead reports the switch in its C bit. A report is one
multiframe-start block (section 3.1) that the locator finds at its
expected position in multiframe lock, with a C bit that names the copy
in CTRL.MASK_SEL. This is the block that the locator marks for the
elastic buffer (section 4.3). One such block is a complete report, and
no other overhead field is read. A report while the switch is armed
makes it pending. The pending state is cleared when the switch is taken,
when the switch is disarmed and when multiframe lock is lost.

In RUN a pending switch is taken in a cycle in which STATUS.MF_NEXT is 1
and the switch is still armed. STATUS.ACTIVE_SEL changes in the next
cycle. The new mask therefore applies from slot 0 of the first round
after the multiframe-start overhead position, which is the first slot
that the transport crunched with the new calendar. Taking the switch
restarts the ratio divider, as a select change does in the base revision
(section 4.5).

In IDLE a pending switch is taken at once. From the cycle after it
becomes pending the read side is held in IDLE as by CTRL.RECENTRE, so it
drops a recorded multiframe start and makes no start, and the switch is
taken in that cycle. The hold then goes on as the hold of section 4.3
until the divider has finished for the new mask and a rate word has
been received after the switch (STATUS.RATE_HOLD is 0). The read side
then records the next multiframe start and centres on the new mask's
ratio, so RUN begins at 256 positions on the new mask, with an
increment made from a rate word taken after the switch. A switch
that becomes pending in the cycle in which the read side starts is
taken in RUN, at the boundary of the reported block.

A return of the read side to IDLE (RECENTRE, a breach or a misplaced
overhead block) leaves a pending switch pending, and the switch is then
taken in IDLE, whatever the C bit of the multiframe start at which the
read side restarts. One report is
complete, as above, and the C bit is not checked again. Of the events
that stop the read side, only a loss of multiframe lock clears the
pending state, because the locator may have missed blocks of the
transport across it. The switch then waits for a report in the new
multiframe lock, and is taken in IDLE before the read side restarts. A transport that changes back to the active calendar
between the report and a restart therefore runs on one copy while the
output uses the other. As with a transport change while nothing is
armed, the partition does not follow it on its own. Software must write
the transport's copy into CTRL.MASK_SEL, which arms a switch back that
the next report takes.

The first read-side boundary after a report is the boundary of the
reported block itself, because the buffer holds less than one
multiframe. A multiframe has 256(20n + 1) output positions, at least
5,376, against a latency of 256 +/- 40 positions (section 4.5). In
crunched blocks a multiframe has 256(kn + 1), at least 512 for k >= 1,
against a high fill limit of 504. At k = 0 a fill above 256 blocks holds
more than one multiframe, and a resize away from an empty calendar is
hitless only while the fill stays below that. Above it, the multiframe
start ahead of the reported one is still buffered at the report, and the
switch is taken at its boundary, one multiframe early. The new mask then
takes overhead blocks of the empty calendar in its available slots, and
the read side returns to IDLE at the next breach or misplaced overhead
block (section 4.3) and restarts on the new mask. At n = 1 the target
fill at k = 0 is 12 blocks, so the fill passes 256 blocks only while a
demapper burst is held in the buffer.

8.2 Cycle rules
---------------

The rules below count cycles in one partition. A write request is in
cycle r when ``reg_req`` is 1 in that cycle. A multiframe-start block is
in cycle p when it is on ``dmp_block`` in that cycle. A boundary is in
cycle m when STATUS.MF_NEXT is 1 in that cycle.

=============================================== ==========================================
Event                                           Rule
=============================================== ==========================================
Write of CTRL.MASK_SEL                          Arms or disarms from cycle r + 2
Report of a block in cycle p                    Counts for a write with r <= p + 2
Switch taken at a boundary in cycle m           STATUS.ACTIVE_SEL changes in cycle m + 1
Switch pending in IDLE from cycle q             Taken in cycle q + 1, STATUS.ACTIVE_SEL
                                                changes in cycle q + 2
Disarming write before a boundary in cycle m    Cancels the switch when r <= m - 2
=============================================== ==========================================

A write that misses a report waits for the next one. A disarming write
with r >= m - 1 comes after the switch and arms a switch back to the copy
that it wrote, because the active select then differs from
CTRL.MASK_SEL.

8.3 Hitless resize
------------------

At a resize the demapper's stream changes calendar at a multiframe
start. From that overhead block on, its C bit names the new calendar and
the crunched stream keeps the available slots of the new mask. CR and CA
may follow the FlexE calendar negotiation, and the partition reports them
in STATUS only. The locator follows the C bit with either mask, so frame
and multiframe lock hold through the change.

Software writes the new calendar into the inactive mask register, then
writes CTRL.MASK_SEL to name it. Both writes must be done before the
multiframe at which the transport switches begins (section 8.2). The
output then changes mask at exactly the block at which the crunched
stream changed calendar, and the latency in output positions is
unchanged.

The rate word of the new calendar must be taken after STATUS.ACTIVE_SEL
has changed, because a rate word is multiplied by the ratio of the active
mask (section 4.5). Until the switch reaches the output, the input carries
the new calendar while the output still runs on the old one. This lasts
the buffer latency, at most 296 positions (178 cycles). A demapper that
sends the new rate word from 200 cycles after the first multiframe start
of the new calendar meets the rule. At a start on the calendar that
CTRL.MASK_SEL names, the demapper may send that calendar's rate word from
power-up. The increment is held at its old
value from the switch until that rate word arrives, and the output rate
stays within its bound meanwhile.

8.4 Events that meet
--------------------

The outcome in the ECO revision wherever a write, a report, a boundary,
a loss of lock or a reset meet is given below.

=============================================== ==========================================
Case                                            Outcome
=============================================== ==========================================
Second write of the armed copy                  No change: the switch stays armed, and
                                                pending if it was reported
Write of the active copy while armed            Disarms, and clears a pending switch, with
                                                the timing of section 8.2
Write of the active copy with nothing armed     No effect; the divider does not restart
Report with nothing armed                       Ignored: the output keeps the active mask,
                                                and a later write takes effect at the next
                                                report
Write in the cycle of a report                  Section 8.2: r <= p + 2 takes this report,
                                                a later write waits one multiframe
Write in the cycle of a boundary                Section 8.2: r <= m - 2 cancels, a later
                                                write re-arms after the switch
Write of MASK_A or MASK_B while armed           Arm and pending unchanged; the divider
                                                restarts (section 4.5), and in IDLE the
                                                read side waits for a rate word (section
                                                4.3)
Loss of multiframe lock while armed             Pending cleared, arm kept; a multiframe
                                                start found in lock whose C bit names the
                                                armed copy makes it pending again, and
                                                the switch is taken in IDLE before the
                                                read side restarts (section 8.1)
RECENTRE, breach or misplace while pending      Pending kept; the switch is taken in IDLE,
                                                and the read side restarts on the new
                                                mask at a later multiframe start,
                                                whatever its C bit (section 8.1)
Core reset while armed                          Arm and pending cleared; CTRL and STATUS
                                                read 0 and mask A is active
Ring reset while armed                          Arm and pending kept, and the switch goes
                                                ahead; a CTRL write cut by the reset
                                                follows section 2.2
Read of CTRL and STATUS while armed             CTRL.MASK_SEL reads the written copy and
                                                STATUS.ACTIVE_SEL the active one
=============================================== ==========================================
