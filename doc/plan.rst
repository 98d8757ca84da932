.. ----------------------------------------------------------------------
.. plan.rst    Design plan, floorplan and clocking
.. ----------------------------------------------------------------------

======================
Jacana-FXR design plan
======================

1 Design
========

Jacana-FXR restores four crunched 100G FlexE instances, received from an
OTN demapper, to the full 100GBASE-R block rate and hands them to the
FlexE demux aligned on the overhead multiframe. It is built in ASAP7 at
937.5 MHz (1.06667 ns) as two levels. The partition ``fxr_recon``
handles one instance and is placed four times as ``u_recon_0`` to
``u_recon_3``. The top ``fxr_top`` contains the four partitions, the
deskew buffers, the alignment logic and the register-ring stop. Ports,
registers and behaviour at the boundary are given in the interface
specification.

1.1 Partition units
-------------------

Each cycle the demapper delivers up to two crunched blocks of one
instance, and the partition emits one or two full-rate blocks, five every
three cycles on average. The partition's units are listed below in the
order of the data flow.

==================== ===================== =========================================
Unit                 Module                Job
==================== ===================== =========================================
input stage          ``fxr_input``         registers the two lanes, the count and the
                                           rate word at the pins and adds an even
                                           parity bit to each payload
overhead locator     ``fxr_oh_locator``    finds overhead blocks in either lane, checks
                                           their crunched spacing of kn+1 blocks, holds
                                           frame and multiframe lock and extracts the
                                           overhead fields
elastic buffer       ``fxr_ebuf``          stores every received block in stream order
                                           in an even and an odd bank of macros, with
                                           sync header and parity in flops, and keeps a
                                           flop prefetch queue of 6 blocks
phase generator      ``fxr_phase``         sigma-delta accumulator that sets the emit
                                           count (1 or 2), fed forward from the rate
                                           word and the crunch ratio and trimmed by a
                                           PI filter on the latency
position predictor   ``fxr_position``      gives each output lane its calendar slot or
                                           overhead position and advances the read
                                           pointer, in one cycle
mask select          ``fxr_mask_select``   holds the active A/B mask select as one flop
output assembler     ``fxr_assembler``     fills each lane with a buffered block, the
                                           buffered overhead block or the error control
                                           block, and checks parity
registers            ``fxr_regs``          register fields, status and event counters
                                           on the core-domain register bus
==================== ===================== =========================================

Overhead blocks stay in the buffer with the data, so the fill, the read
pointer and the overhead positions agree at any overhead spacing. The
read pointer advances for an overhead position and for an available
slot, and holds for an unavailable slot. Two blocks written in one cycle
always go to different banks, and so do two blocks read in one cycle,
so one write port and one read port per macro are enough.

1.2 Top units
-------------

The top's units are listed below.

==================== ===================== =========================================
Unit                 Module                Job
==================== ===================== =========================================
deskew slice (4)     ``fxr_deskew``        writes one partition's output, 256 blocks in
                                           two macros with sideband flops, and records
                                           where a multiframe starts
alignment            ``fxr_align``         starts the four read pointers on a common
                                           multiframe start, reads the slices in
                                           lockstep, measures skew and realigns
ring stop            ``fxr_ring_stop``     ring protocol on ``ring_clk``, handshake
                                           into ``clk`` and the register bus to the top
                                           registers and the four partitions
top registers        ``fxr_top_regs``      deskew control and status
resets               ``fxr_reset_sync``    two reset synchronizers and one reset
                                           retiming flop per partition
==================== ===================== =========================================

The ring stop forwards every word that it does not take through two
registers (two ``ring_clk`` cycles). The second register gives the stop
one word of lookahead, so it can see that two empty slots are passing
before it starts a two-word response in them (the interface
specification, section 6.3).

1.3 Pipeline
------------

Every partition pin is registered, and every unit boundary is a register
stage. The planned stages are listed below. Each is planned to fit in
one period of 1.06667 ns at the slow corner.

======= ================== ===================================================
Stage   Unit               Work in the cycle
======= ================== ===================================================
W1      input stage        pin registers for lanes, count and rate word
W2      input, locator     payload parity, overhead match in each lane,
                           spacing counter
W3      elastic buffer     bank steering by write pointer bit 0, macro and
                           sideband write, write pointer update
P       phase generator    accumulator carry gives the next emit count
R1      position predictor slot, overhead count, read pointer and mask select
R2      output assembler   lane select from the prefetch queue, error control
                           or overhead block, parity and overhead check
R3      output assembler   output registers at the pins
F       elastic buffer     macro read ahead of the read pointer, data into the
                           prefetch queue on the next cycle
D1      deskew slice       partition output registered at the slice, macro
                           and sideband write
D2      alignment          common read count and read addresses
D3      deskew slice       macro read data and parity check
D4      alignment          ``dmx_`` output registers at the east edge
======= ================== ===================================================

The loops that close in one cycle are the pointer updates, the phase
accumulator and the predictor's update (section 10). Only the last is
long. The divider and the feed-forward multiplier of the phase generator
are sequential and pipelined, because their results change only when the
mask, the spacing or the rate word changes.

2 Stream and crunch ratio
=========================

Over one overhead period the full-rate stream carries one overhead block
and n rounds of 20 calendar slots, which is 20n+1 blocks. The crunched
stream keeps the overhead block and the k available slots of each round,
which is kn+1 blocks. The ratio of output to input blocks is therefore

   R = (20n + 1) / (kn + 1)

and it is exact over every overhead period. The phase generator's
divider computes R from the SPACING register and the active mask. The
ratio 20/k counts only the slots and leaves out the overhead blocks. At
n = 1 and k = 10 it gives 2 where R is 21/11, a rate 22/21 of the true
one and so 4.8% too high. At k = 1 (n = 1) it is 90% too high, and at
k = 0 it is undefined while the stream still carries one overhead
block a period.

The ratio and the error of 20/k are listed below for the shortest and
the reset spacing.

====== ===== ============ ========== =================
n      k     R            20/k       Error of 20/k
====== ===== ============ ========== =================
1      20    1            1          0
1      10    1.9091       2          +4.8%
1      1     10.5         20         +90.5%
1      0     21           undefined  undefined
1023   20    1            1          0
1023   10    1.99990      2          +0.005%
1023   1     19.981       20         +0.093%
1023   0     20461        undefined  undefined
====== ===== ============ ========== =================

At the test spacing a feed-forward 4.8% too high drains a centred buffer
(134 blocks at k = 10) by 0.042 blocks a cycle, which reaches the low
limit in about 3,000 cycles unless the trim takes up the whole error.
The error matters in every test, even where it is small at the reset
spacing.

3 Latency loop
==============

The partition holds the latency of its buffer, the fill counted in
output positions (fill x R), at one target for every mask. Holding the
fill instead would give each mask its own latency. At n = 1023 a fill of
256 blocks is 256 positions at k = 20 and 512 positions at k = 10, so two
instances with these masks would reach the top 256 blocks apart, which
is the whole deskew depth before any transport skew.

The target is 256 positions at both buffer depths (153.6 cycles at five
blocks every three cycles). The target fill is 256 / R blocks. In RUN
the fill must stay between a low limit of 8 and a high limit of
EB_DEPTH - 8 blocks (504 at 512, 1,016 at 1,024), the prefetch depth of
6 plus two at each end. The PI trim holds the latency within
256 +/- 40 positions (the interface specification, section 4.5), which
is 40 / R blocks of fill.

Centring is refused, with STATUS.CENTRE_FAIL set, while the target fill
is below 10 blocks. At the worst accepted case (k = 1, n = 1023) the
band of 40 positions is 2.0 blocks, so a target of 10 keeps the fill at
or above the low limit of 8. Only k = 0 with n > 1 is refused (at n = 2
the target fill is 6.2 blocks).

The target fill and the band are listed below. They are the same at
512 and 1,024 blocks. The fourth column is for a depth of 256, which
would need a target of 128 positions.

====== ===== ======================= ======================= ==============
n      k     Target fill             Target fill at 128      Band (blocks)
                                     positions
====== ===== ======================= ======================= ==============
1      20    256                     128                     40
1      10    134.1                   67.0                    21.0
1      1     24.4                    12.2                    3.8
1      0     12.2                    6.1                     1.9
1023   20    256                     128                     40
1023   10    128.0                   64.0                    20.0
1023   1     12.8                    6.4                     2.0
1023   0     0.013 (refused)         0.006 (refused)         0.002
====== ===== ======================= ======================= ==============

EB_DEPTH is 512 or 1,024. At 256 the target fill of 256 blocks at
k = 20 would lie above the high limit of 248, and with the target
halved to 128 positions an instance with one available slot could never
stay locked at the reset spacing, because its target fill of 6.4 blocks
is below the low limit. A depth of 768 would put three macros in a bank,
which one address bit cannot select, and the pointer would need a
modulo wrap inside the one-cycle update. At 1,024 the target stays at
256 positions and only the high limit moves, to 1,016 blocks, so the
added depth is all burst headroom (section 13.2).

4 Deskew budget
===============

Each deskew slice holds 256 blocks. The alignment reads every slice in
lockstep at the pace of the least-filled one, so the slice of the
earliest instance holds the residual skew between instances together
with every other spread, and its fill must not exceed the overflow limit
of 252 blocks. The latency of each partition can sit anywhere in its
band of 256 +/- 40 positions, so two partitions can differ by 80
positions, which are 80 blocks at the top.

The budget is shared out as listed below. One block lasts 0.64 ns at the
block rate of 1562.5 Mblock/s.

================================================= ========= =========
Share                                             Blocks    ns
================================================= ========= =========
Slice depth                                       256       163.8
Overflow limit (256 - 252) and sigma-delta steps  8         5.1
Pipelines and phase jitter                        8         5.1
Latency bands of two partitions (2 x 40)          80        51.2
Residual skew covered                             160       102.4
================================================= ========= =========

This agrees with the interface specification, section 6.2. The bands
hold once the trim has settled (20,000 cycles after RUN is entered), so
an alignment made earlier can meet the overflow limit and realign.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The two clocks are listed below.

============== ============ ============ ===========================================
Clock          Frequency    Period       Domain
============== ============ ============ ===========================================
``clk``        937.5 MHz    1.06667 ns   every partition register, the deskew,
                                         alignment, top registers, core side of the
                                         ring stop
``ring_clk``   100 MHz      10 ns        ring side of the ring stop, asynchronous
                                         to ``clk``
============== ============ ============ ===========================================

937.5 MHz is three fifths of the 100GBASE-R block rate. The only crossing
is inside ``fxr_ring_stop``. The timed modes are listed below. Both use
the same ports, and capture is timed with the functional constraints.

======== ============================= =================== ===============
Mode     Clocks                        ``scan_en``         Use
======== ============================= =================== ===============
func     ``clk`` 1.06667 ns,           0                   operation
         ``ring_clk`` 10 ns
shift    every clock 10 ns             1                   scan shift
======== ============================= =================== ===============

5.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs of the
top. Each passes through a two-stage synchronizer behind
``fxr_reset_sync``, which asserts at once and releases on the second
clock edge. The core reset then reaches each partition through one
retiming flop placed near the partition's ``rst_n`` pin, so the partition
reset is synchronous to ``clk``. Partition flops use a synchronous reset
because the kit's scan flops have no asynchronous reset.

A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset. The effect of each reset
alone is listed below (the interface specification, section 2).

============== =============================================== ================================
Reset          Cleared                                         Other domain
============== =============================================== ================================
``rst_n``      every partition and top register, outputs held  ring keeps running and answers
               at reset values until three cycles after        core accesses with ERROR until
               release, ``dmp_`` inputs ignored                the core reports ready
``ring_rst_n`` stop number, forwarding registers, a response   core keeps running with its
               not yet sent, ``ring_out_valid`` at 0,          registers, a write already taken
               ``ring_in_`` words dropped                      completes
============== =============================================== ================================

The minimum length of each reset is listed below with its derivation.

============== ============================= ==============================================
Reset          Minimum                       Derivation
============== ============================= ==============================================
``rst_n``      30 ns (29 ``clk`` cycles)     three ``ring_clk`` periods, so that the ring
                                             side's two-stage synchronizer sees it and
                                             answers with ERROR (30 / 1.06667 = 28.1,
                                             rounded up)
``ring_rst_n`` 30 ns (3 ``ring_clk`` cycles) three periods of its own clock, so that its
                                             synchronizer and every synchronous-reset flop
                                             behind it see the reset, and the request level
                                             falls long enough for the core side
============== ============================= ==============================================

A level that lasts three periods of the sampling clock spans at least
three rising edges. Only the first and the last can fall in the
metastable window, so at least one sample in between is clean, and the
first synchronizer stage captures the reset.

5.3 Handshake
-------------

A taken ring command crosses into ``clk`` by a four-phase handshake. The
request and the acknowledge are levels, idle low, each passed through a
two-stage synchronizer behind ``fxr_sync``. The command and response
fields are held stable while their level is high. After its own reset
each side waits until the other side's level is low before it starts or
accepts a transfer.

A toggle handshake was rejected. A reset of one side alone clears its
toggle and leaves the two toggles unequal. The other side then takes the
difference as a new transfer, which replays the last command (after a
core reset) or returns a response that nobody asked for (after a ring
reset).

6 Sizes
=======

The sizing parameter is EB_DEPTH in ``fxr_pkg``, 512 blocks, with 1,024
allowed and used by the deep-buffer derivative (section 13). The
memories are listed below. Every macro is the kit's two-port
``fakeregfile_128x64`` behind ``fxr_sram_2p``.

=============== ==================== ======== ==========================
Level           Memory               Macros   Sideband flops
=============== ==================== ======== ==========================
partition       elastic buffer       4        1,536 (EB_DEPTH x 3)
top             deskew, 4 slices     8        4 x 1,024 (256 x 4)
whole block     both                 24       10,240
=============== ==================== ======== ==========================

A partition has EB_DEPTH / 128 macros (8 at 1,024). A deskew entry keeps
its sync header, parity and multiframe start flag in flops.

The first cell estimates are listed below. Repair covers the hold
buffers on macro inputs, the hold buffers on scan shift paths and the
clock tree.

================================= ============ ============ =============
Estimate                          Partition    Top          Whole
================================= ============ ============ =============
Units (section 1)                 20,200       14,300       95,100
Repair cells                      2,700        4,700        15,500
Placed cells                      about 23,000 about 19,000 about 110,000
================================= ============ ============ =============

The routed layouts of the first sign-off came out as listed below, from
the count by class in the run record of placed cells. Layout cells are
the hold and delay cells, the repair and port buffers and the clock
tree. Taps and end caps are outside the placed count.

================================= ============ ============ =============
Measured                          Partition    Top          Whole
================================= ============ ============ =============
Synthesized cells                 14,484       18,321       76,257
Hold and delay cells              2,271        4,042        13,126
Repair and port buffers           842          5,307        8,675
Placed cells                      17,959       28,731       100,567
Taps and end caps                 1,192        5,669        10,437
================================= ============ ============ =============

The partition's units came out smaller than estimated and its repair
larger. The top synthesized 4,000 cells over its unit estimate (4,096
of its 5,487 flops are the deskew sideband), and its layout cells came
to about twice the estimate, mainly because timing repair added 3,361
rebuffers that the plan did not foresee.

The recovery of release 1.1 (run record of the recovery) repairs hold
once, at global route, on the failing ends alone, clocks the macros
ahead of their registers and keeps early placement buffers out of the
top. Its routed layouts came out as listed below.

================================= ============ ============ =============
Measured, release 1.1             Partition    Top          Whole
================================= ============ ============ =============
Hold and delay cells              986          1,325        5,269
Repair and port buffers           819          1,781        5,057
Placed cells                      16,630       22,372       88,892
================================= ============ ============ =============

Release 1.2 adds the spare cells of section 7.3. Its routed layouts came
out as listed below (run record of the spare cells).

================================= ============ ============ =============
Measured, release 1.2             Partition    Top          Whole
================================= ============ ============ =============
Spare cells                       323          1,064        2,356
Hold and delay cells              942          1,984        5,752
Repair and port buffers           820          1,733        5,013
Placed cells                      16,968       24,098       91,970
================================= ============ ============ =============

Release 1.6 lays both levels out again for the locator's mend (run
record of release 1.6). The top repairs hold with 9 ps in hand instead
of 10, which keeps the block within its goal of 6,500 hold and delay
cells. Its routed layouts came out as listed below.

================================= ============ ============ =============
Measured, release 1.6             Partition    Top          Whole
================================= ============ ============ =============
Spare cells                       323          1,083        2,375
Hold and delay cells              1,151        1,674        6,278
Placed cells                      17,353       23,781       93,193
================================= ============ ============ =============

Release 1.7 lays both levels out again for the read side's hold in IDLE,
with the same margins (run record of release 1.7). Its routed layouts
came out as listed below.

================================= ============ ============ =============
Measured, release 1.7             Partition    Top          Whole
================================= ============ ============ =============
Spare cells                       323          1,064        2,356
Hold and delay cells              958          1,326        5,158
Placed cells                      16,995       23,511       91,491
================================= ============ ============ =============

The unit estimates behind these sums are listed below.

==================== ========== ==================== ==========
Partition unit       Cells      Top unit             Cells
==================== ========== ==================== ==========
input stage          900        deskew slices        4 x 2,300
overhead locator     1,800      alignment            2,500
elastic buffer       5,500      ring stop            1,500
phase generator      4,500      top registers        1,000
position predictor   1,500      resets               50
output assembler     3,000
registers            3,000
==================== ========== ==================== ==========

The specified estimates are 21,000 cells for the partition and 15,000
for the top. The first synthesis sets the partition's count and takes
the sizing decision. Because a depth of 256 is excluded (section 3), the
parameter cannot bring the partition below its count at 512, so an
overrun is recorded against the estimate and not trimmed. The top has no
sizing parameter, since its depth is set by the skew it must cover.

The merged top is a flat sign-off of about 110,000 cells, close to the
memory of the build machine. The top's sign-off therefore runs alone, at
reduced parallelism and with DRC after the other checks have passed.
``make signoff`` runs its four sign-offs (base and functional change, at
both levels) in series.

7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle about 2.5 times as wide as tall, at 54%
starting utilization (cells and macros over the core). The first
estimate is derived below from the specified 21,000 cells at 0.14 um2 a
cell. The first synthesis replaces it with its own area.

========================================== ==============
Item                                       Value
========================================== ==============
Cell area (21,000 x 0.14 um2)              2,940 um2
Macro area (4 x 8.36 x 33.6 um)            1,124 um2
Core at 54%                                7,525 um2
Outline at 2.5 to 1                        137 x 55 um
========================================== ==============

At the 23,000 cells of section 6 the same rule gives about 142 x 57 um.

A macro is 8.36 um wide and 33.6 um tall, with its signal pins on M4
along one long edge. The four macros stand against the north edge in
the middle of the partition as two back-to-back pairs. In each pair the
macros abut on their pin-less edges. The pairs face each other across
one 18 um pin channel, so the group is 2 x 16.72 + 18 = 51.4 um wide, and
the two outer pin edges face open rows. Below the macros 21.4 um of full
rows remain.

Every gap beside a macro, measured along the rows, is zero or at least
16 um, because row segments shorter than 14 um beside a macro get no well
taps. A pin channel is 18 um, to leave room for about five hold buffers
on each macro pin. The same rule holds at the top for partitions.

The placement of the units follows the data flow, as listed below.

============================== =============================================
Units                          Place
============================== =============================================
input stage, locator           west edge
elastic buffer macros          north edge, middle, 51.4 um group
prefetch queue, predictor,     east of the macros
assembler
phase generator, registers     along the south edge, under the register pins
============================== =============================================

The partition's pins are listed below by edge, with the pitch that the
edge length gives. West and east pins are on M4 and M6, south pins on M5.

======== ============================================= ====== ========== =========
Edge     Ports                                         Pins   Length     Pitch
======== ============================================= ====== ========== =========
west     ``dmp_block``, ``dmp_count``, ``dmp_rate``,   159    55 um      0.35 um
         ``dmp_rate_valid``
east     ``out_block``, ``out_count``,                 137    55 um      0.40 um
         ``out_mf_start``, ``out_locked``
south    ``clk`` (mid-width), ``rst_n``, register bus  86     137 um     1.6 um
         (75 pins, east end), scan (9 pins)
======== ============================================= ====== ========== =========

A pitch of 0.35 um is 7 M4 tracks or 5 M6 tracks a pin. Signals route on
M1 to M6. The supply grid ends on M6, whose straps are the partition's
supply pins.

7.2 Top
-------

The top is a rectangle about 1.3 times as tall as wide. The four
partitions are stacked unrotated on the west side, with their west edges
16 um from the die edge, which leaves tapped rows for the input buffers
and the clock trunk. Channels of 10 um (at most 12 um) lie between them
and below the lowest. Rows run along these channels, so the gap rule
does not apply to them.

East of the partitions a column 51 um wide holds the four deskew slices,
each beside its partition. A slice's two macros stand back to back in
the middle of the column, with about 17 um of rows on each side. The
alignment logic sits at mid-height, the output registers along the east
edge, and the ring stop and reset synchronizers at the south end of the
column. The outline is derived below.

========================================== ==============================
Item                                       Value
========================================== ==============================
Width                                      16 + 137 + 51 = 204 um
Height                                     4 x 55 + 4 x 10 + margin =
                                           about 262 um
Aspect                                     1.28
Die area                                   0.053 mm2
========================================== ==============================

The top's pins are listed below by edge. Each instance's ``dmp_`` pins
lie beside its partition, and its ``dmx_block`` pins beside its slice.

======== ============================================= ====== ========== =========
Edge     Ports                                         Pins   Length     Pitch
======== ============================================= ====== ========== =========
west     ``dmp_`` buses, four instances                636    262 um     0.41 um
                                                                         (0.35 um
                                                                         beside a
                                                                         partition)
east     ``dmx_`` buses                                533    262 um     0.49 um
south    ``clk`` (southwest corner), ``rst_n``,        113    204 um     1.8 um
         ``ring_clk``, ``ring_rst_n``, ring (68 pins,
         east part), scan (41 pins)
======== ============================================= ====== ========== =========

Signals route on M1 to M7. M8 and M9 carry only power. The macros' M4
supply pins are crossed by M5 straps.

7.3 Spare cells
---------------

Both levels of the base revision carry groups of spare cells, so that a
late change of the control logic can be made in metal alone, with the
same cells in the same places. A change is planned at about ten gates
and two registers in one unit. The scan flop has only QN, so a register
with an enable takes an AO22 and two inverters (select and feedback),
and a synchronous reset a NOR2 or an AOI21. The mix of one group, listed
below, holds that logic for two registers and a few gates of function.
Its flops are the design's own scan flop.

=================== ======= ==============================================
Cell                Count   Use
=================== ======= ==============================================
``INVx1``           4       enable select and feedback, polarity
``BUFx2``           1       drive
``NAND2x1``         2       decode, gated enable
``NOR2x1``          2       decode, synchronous reset
``AOI21x1``         1       reset with enable
``OAI21x1``         1       set with enable
``AO22x1``          2       2:1 mux, one for each register's enable
``XNOR2x1``         1       compare, toggle
``HB1xp67``         1       delay for a new short path's hold
``SDFHx1``          2       registers, on the clock tree and in the chains
``TIEHIx1``         1       a spare logic one
``TIELOx1``         1       ties every gate input and flop D of the group
In all              19      8.0 um of row, 2.2 um2
=================== ======= ==============================================

Every spare is LVT at low drive, so a group serves control logic with
room in its timing. Whether a change is made on spares or with new cells
follows from the setup of its paths (section 12.7).

Every placed register must have a group within 20 um. A group's place
covers a disc of 15 um, which leaves 5 um for the spread of its cells
over the rows nearest its place (at most 3 um, which the script
enforces), for the sampling of the rows and for the registers' moves
after the groups are placed. A square lattice of pitch 15 x sqrt(2) =
21.2 um has every point within 15 um of a lattice point, so the count
follows from the area, as listed below. Lattice points off the rows
move to the nearest row point within half a pitch (10.6 um), and are
dropped otherwise or where a group already stands that close. Row
points then left uncovered get a group of their own. Only rows within
15 um of a register count, so that rows holding only buffers get none.
The top's ``ring_clk`` registers get one more group beside them, whose
flops are on ``ring_clk``. The counts are those of the placement script
on the release 1.7 layouts (run record of release 1.7). The top's
placement leaves two or three rows uncovered, for 56 or 57 groups (56
in releases 1.2 and 1.7, 57 in release 1.6).

=============================== ================= ===================
Item                            Partition         Top
=============================== ================= ===================
Core                            129.7 x 51.8 um   205.2 x 268.0 um
Lattice                         7 x 3             10 x 13
Lattice points kept             17                53
Groups added for uncovered rows 0                 2
Groups for ``ring_clk``         0                 1
Groups                          17                56
Spare cells                     323               1,064
Share of the placed cells       1.9% of 16,995    4.5% of 23,511
=============================== ================= ===================

The whole block carries 4 x 323 + 1,064 = 2,356 spare cells, 2.6% of
its 91,491 placed cells in release 1.7. The top is over the usual 2%
because its logic lies in strips about as wide as the covered disc, so
a disc covers less area there than in a square. In the partition the
four lattice points over the macros are dropped, and the 18 um channel
between the macro pairs gets groups in its middle. At the top the logic
lies in the east column (5,179 of the 5,487 registers in release 1.1)
and in the channels and the pin channel beside the partitions (308
registers). The east column gets four lines of groups, one in each row
strip beside and between the slice macros. The channels get groups
only where registers lie near them, mostly at their east ends. The west
margin holds only the input buffers and the clock trunk and gets no
group.

A group's gates have every input on the group's tie-low cell and their
outputs open. Gates, tie cells and tie nets are dont_touch, so that no
repair step sizes or removes them. The two flops take their clock port
before the tree is built, so that the tree builder balances them with
the other sinks, and ``scan_en`` and a place in the chains, which are
stitched by location after the groups are placed. Their D is tied low.
A change then moves a flop's D from the tie and adds loads to its QN,
with no edit of the tree or the chains. The flops are not dont_touch,
because the tree builder stops on a dont_touch sink and the chains and
hold repair connect to them. Every spare cell is placed fixed, so that
later placement, repair and the functional change leave it where it
stands. The 248 spare flops of the whole block (34 in each partition
and 112 at the top) add clock power, about 1 uW each at 937.5
MHz with their share of the tree.

The groups are placed in the placement stage, after the first global
placement and before the chains are stitched. The script reads the
rows, the fixed cells and blockages, and each macro's pin edge from its
pins, all by query. A macro whose signal pins lie on one edge keeps a
band of 4 um in front of them for hold cells: five hold cells
(0.058 um2 each) on each of its 144 inputs take 42 um2, 2.5 um deep
along its 33.6 um edge at half density. In release 1.1 the partition
channel held 148 hold cells, 8.6 um2 of its 605 um2. Each cell of a
group then takes the free run of sites nearest the group's place, within
eight rows of it. Macro keep-outs have no rows.

A later metal-only change keeps every cell and filler in place. It
connects and disconnects pins, releases dont_touch on the cells that it
uses, and reroutes only the nets that it touches, with no placement,
fill or repair step.

8 Timing budgets
================

8.1 Corners and ports
---------------------

Setup is met at SS, 0.63 V, 100 C, and hold at SS and at FF (0.77 V,
0 C), with 5% OCV on cells and nets. The budgets are listed below. Port
delays count from the mean clock arrival at the port registers, since
the demapper, this block and the demux balance their insertion delays.

================================ =====================================
Item                             Value
================================ =====================================
``clk`` period                   1.06667 ns
Setup uncertainty                32 ps
Hold uncertainty                 8 ps
Demapper inputs (``dmp_``)       430 ps input delay, neighbour abuts
Demux outputs (``dmx_``)         530 ps output delay, across a channel
Ring ports                       4.5 ns each way at 10 ns
Minimum delay, every port        0
Shift mode                       every port against the 10 ns clock
================================ =====================================

Macro read data is timed from the kit's typical view only (218 ps clock
to output), so every figure on a macro path is an estimate.

8.2 Partition pins
------------------

Every partition pin is registered, so a pin path inside the partition is
one register and a short wire. Each pin's budget is the delay outside
the partition, counted from the mean clock arrival at the partition's
registers. It is the top's own port budget (section 8.1), or the
clock-to-output of a top register (65 ps), plus the top's wire and
buffers to the pin of the farthest partition. Buffered wire costs about
1.1 ps/um at the slow corner with 5% derate. The budgets are listed
below, with the delays that the first placement of the top measured
(run record of the top's first placement).

===================================== ================================= =========== ========
Pins                                  Top side                          Budget      Measured
===================================== ================================= =========== ========
``dmp_``                              demapper port, 16 um to the pin:  470 ps in   461 ps
                                      430 + 30 for the buffer
``reg_`` inputs                       ring stop, up to 250 um away:     400 ps in   337 ps
                                      65 + 275
``rst_n``                             retiming flop beside the pin:     150 ps in   107 ps
                                      65 + 40
``out_``                              deskew registers at the pins:     400 ps out  30 ps
                                      wire and setup, 30
``reg_ack``, ``reg_rdata``            ring stop response mux: 275 + 60  450 ps out  408 ps
                                      + 30 setup
``scan_en``, ``scan_in``              south ports, up to 250 um away:   800 ps in   739 ps
                                      430 + 275
``scan_out``                          south ports, up to 250 um away:   850 ps out  835 ps
                                      530 + 275 + 30 setup
===================================== ================================= =========== ========

The ``out_`` budget leaves the top room for logic or a longer wire
beside the deskew slices. Minimum delays are 0, so the whole hold check
of a pin path stays in the partition. The clock skew between a top
register and a partition register is not in these budgets, and flat
timing across the hierarchy checks every such path.

8.3 Clock tree
--------------

The clock enters at the southwest corner, beside the chip's clock point
that the demapper and demux share. The insertion delay is split as
listed below. Skew is at most 100 ps over every register of both levels
and the macros' clock pins.

============================================== ===========
Segment                                        Limit
============================================== ===========
Top port to each partition's ``clk`` pin       300 ps
Partition ``clk`` pin to its registers         250 ps
Margin                                         50 ps
Insertion delay in all                         600 ps
============================================== ===========

The top's trunk runs north in the west margin. One branch runs along
each channel to the partition's clock pin at mid-width of its south
edge, and one along the south channel to the east column. The top's own
registers are balanced to the partitions' insertion delay.

Macro clock pins join the register tree in both levels, ahead of the
registers. Each macro has one clock buffer beside its pins, fed from the
ungated register tree two levels above the leaf buffer nearest the
macro. The search follows only buffers from the macro's own clock net,
so no clock gate can stand between the root and a macro pin. Where the
tree is shallow near a macro, two levels up lie near the root, so the
feed moves one net down the same path while the macro's clock pin is
more than 75 ps ahead of the latest register at SS in the tree stage's
estimate. That leaves 25 ps of the skew limit for the top's registers
and for the routed tree, and it is never the leaf's own output. The
partition's spare flops reshaped its tree so that one macro came 99.6
ps ahead without the rule (run record of the spare cells). The feed
wire and the 50 fF of the two clock pins cost about one tree level, so
the macro is clocked about one level (20 to 40 ps) before the registers
that write and read it. The lead has no band of its own. It is bounded
by the 100 ps skew, which the flat timing check measures over every
register and macro clock pin of both levels.

A macro input needs 50 ps of hold, so the lead reduces the hold cells on
the write data, mask, address and enable, while hold repair still covers
every macro input. The lead is paid from write-path setup, which has
over 600 ps in hand at SS. Read data leaves the macro earlier by the
same amount, which adds setup margin on the read paths and takes hold
margin that the macro's clock to output covers (218 ps in its typical
view, 196 ps with the early derate).

9 Power and test
================

9.1 Power
---------

The static IR drop limit is 2% of 0.63 V on each rail. The drops of the
two levels add, so the limit is shared as listed below.

=================================== ========= ==========
Level                               Share     Drop
=================================== ========= ==========
Partition, from its M6 pins         0.4%      2.5 mV
Top, from the feed points to every  1.6%      10.1 mV
cell and partition pin
In all                              2.0%      12.6 mV
=================================== ========= ==========

Each macro draws 2 mW at full access, 48 mW for the 24 macros, which is
0.9 W/mm2 over the die of 0.053 mm2. The whole block is estimated near
2 W/mm2. The power analysis with the sustained workload's activity
replaces that estimate. The top's M7 to M9 mesh is sized for it at the
first floorplan. M8 and M9 are fed from the chip's bumps, with each
rail's feed points at most 50 um apart, and are given to sign-off as
pad-sized feed points. The top's M7 drops onto the partitions' M6 pins
and onto the top's own grid.

SLVT is at most 35% of cells. LVT is the first Vt given to synthesis, so
flops and clock buffers are LVT, and SLVT is used by the repair where
timing needs it.

9.2 Test
--------

Every flop except the synchronizers is a scan flop (SDFH, whose QN
output makes the chains inverting). Chains are stitched by location
after the first global placement, each within one clock domain. Clock
gates (ICG behind ``fxr_clock_gate``) take their test enable from
``scan_en`` and sit on the wide enables (buffer sideband rows, deskew
sideband, counters and register file). The chains are listed below.

==================== ======= ==========================================
Level                Chains  Top ports
==================== ======= ==========================================
partition i          4       ``scan_in[4i +: 4]``, ``scan_out[4i +: 4]``
top, ``clk``         3       bits 16 to 18
top, ``ring_clk``    1       bit 19
In all               20      ``scan_in[19:0]``, ``scan_out[19:0]``
==================== ======= ==========================================

``scan_out`` is tied low in the RTL and driven by the stitched chain
after layout. ``scan_en`` gets its own buffer tree.

10 One-cycle update
===================

Each cycle the predictor takes the emit count (1 or 2) from the phase
generator's register and walks one or two positions of the full-rate
stream. For each position it decides whether it is an overhead position,
an available slot or an unavailable slot, from the overhead count, the
slot number and the active mask. From that it forms the next slot, the
next overhead count and the next read pointer, which advances by 0, 1
or 2. The loop of slot, overhead count, read pointer and mask select
closes in one cycle and has no room for an added stage.

The first RTL writes this loop plainly, with a binary slot, a 20-to-1
mask multiplexer and a pointer adder. That version is kept unchanged in
the repository as the reference. A restructured version (for example a
one-hot slot, both mask copies rotated with the slot, and the three
pointer sums formed in parallel) is used only if placed timing needs it.
It must be cycle-identical to the reference at every output. A
comparison testbench runs both beside each other over the sustained
workload and compares every output in every cycle, and equivalence is
proved where the registers correspond.

11 Functional change
====================

The base revision switches the active mask when CTRL.MASK_SEL is
written. The functional change defers the switch to the first multiframe
boundary after the overhead reports a calendar switch, so that a
transport resize is hitless. It is applied after netlist freeze, and
both revisions ship.

The mask acts where blocks leave the buffer, one buffer latency (256
positions, about 154 cycles at every mask) after the locator sees them,
and three flops cannot delay an event that far. The change therefore
notes the report where the locator marks the multiframe-start block and
takes the switch on the read side, at the next multiframe start that the
predictor flags (the interface specification, section 8.1). With the
read side in IDLE the switch is taken at once, and the read side is held
there while the switch is pending or being taken. The hold widens the
term on the hold input of the RECENTRE pulse register, which the base
revision drives with its own hold (below). The register's loads are the
read side's stop, record and start, so no register of the read side
gains logic. The signals are registers of the base netlist, listed
below.

=================================== ==============================================
Signal                              Meaning
=================================== ==============================================
``u_locator.rx_c``                  C bit of the overhead block just received
``u_locator.wr_mark``               the block is the marked multiframe start
``u_locator.mf_lock``               multiframe lock
STATUS.MF_NEXT (``u_position``)     predictor flag, one cycle ahead, for the
                                    multiframe start in the next cycle's lane 0
                                    or this cycle's lane 1
STATUS.ACTIVE_SEL                   the active select, one flop in
                                    ``fxr_mask_select``
``u_centre.read_run``,              the read side in RUN, and the start on its
``u_centre.start_pending``          way to RUN
STATUS.RATE_HOLD (``u_phase``)      no rate word since the divider restarted
``u_regs.recentre``                 the RECENTRE pulse, which holds the read side
                                    in IDLE
=================================== ==============================================

The limits of the change are listed below.

================================ ================================================
Item                             Limit
================================ ================================================
Logic                            about 50 gates and 3 flops, on the D inputs of
                                 the select flops and of the RECENTRE pulse,
                                 adding no depth to the loop
Cells added or moved             at most 150 per partition
Top                              untouched
Clock tree                       frozen; new flops on existing clock leaves, and
                                 from release 1.3 spare flops already on the tree
Scan                             new flops join existing chains; from release 1.3
                                 the chains and their order stay the base's
================================ ================================================

The base revision already carries what the change needs from the phase
generator. The ratio divider restarts on every change of the active
select, whatever its cause, so a switch made by the change at a
multiframe boundary gets the new ratio (at n = 1023, from 1.0 to about
2.0 when k goes from 20 to 10). From the change until the divider has
finished and a rate word has been received for the new mask, the
increment is held and the integral term frozen (STATUS.RATE_HOLD), so
the output rate keeps its value from before the change (the interface
specification, section 4.5). From release 1.7 the base also holds the
read side in IDLE, as by CTRL.RECENTRE, while RATE_HOLD is 1 (the
interface specification, section 4.3). A restart after a switch taken
by the change therefore centres on the new mask, with an increment made
from a rate word taken after the switch.

The change is delivered as an RTL patch applied to a copy of the frozen
RTL, a script on the routed partition database, and a sign-off
configuration of its own with the same limits. The frozen design's RTL
and scripts stay as they are. From release 1.3 the script makes the
change on spare cells (section 12).

12 Metal-only change
====================

From release 1.3 the functional change of section 11 is made in metal
alone, on the spare cells of section 7.3 in the routed base partition.
Every base cell keeps its master and place, fill included, so a chip
that already carries the base revision needs new masks only for the
layers that the change rewires. The top is not edited, and the base
revision, the RTL, the patch and every limit stay as they are.

12.1 Mapping
------------

The changed registers are the five of ``fxr_mask_select`` and the
RECENTRE pulse of ``fxr_regs``, and their cones reach back to registers
and ports. The patched RTL is synthesized a second time with only the
gates of a spare group allowed, together with the base's flop, clock
gate and tie cells. The hold cell and the scan flop of the group are
left out, since synthesis places neither. The cones then take 53 gates
of six masters, 18 of them inverters. Synthesis repeats gates on the
same inputs and inverts some copies back, to share out fanout that these
cones do not need, so the cone script keeps one gate of each kind on the
same inputs and drops the inverter pairs. That leaves 48 gates, listed
below with the flops, in the release 1.7 run.

============== ========== ========= =================================
Master         In cones   In group  Groups needed
============== ========== ========= =================================
``INVx1``      13         4         4
``NAND2x1``    10         2         5
``NOR2x1``     15         2         8
``AOI21x1``    5          1         5
``OAI21x1``    1          1         1
``AO22x1``     4          2         2
``SDFHx1``     3          2         2
In all         51         14        8
============== ========== ========= =================================

The NOR2, two in each group, sets the count, so the change draws on at
least eight of the partition's 17 groups. The binding took nine (groups
01 to 05, 08, 09, 13 and 14).

12.2 Binding
------------

A script binds the cones to spares on the routed database. A spare is
free while its output is open, and a spare flop while its D is on the
group's tie net. Each new register goes to the free spare flop nearest
to the mean place of the registers that the cones read. Each gate goes
to the free spare of its master nearest to the mean place of what it
connects to: registers, the nearest ``rst_n`` copy of the port's own
polarity in its buffer tree, and the other gates of the cone. Places of
gates not yet bound start at the registers' mean and settle over six
rounds. In each round, two gates of one master swap their spares, or a
gate takes a nearer free spare, while that lowers the sum of squared
distances.

12.3 Flops
----------

``SDFHx1`` has only QN and no reset, as the base's ``DFFHQNx1`` has.
Synthesis builds each synchronous reset into the D logic (``rst_n``
through an inverter into a NOR2, or ``rst_n`` itself into an OAI21 or a
NAND2), and the cones read every register at its QN. A spare flop
therefore stands for the register with no gate of its own. With
``scan_en`` low it takes D. Its QN already drives the next flop's scan
input, and the change adds the functional loads to that net. The spare
flops are sinks of the functional tree and links of the chains since the
base layout, so neither the tree nor the chain order changes.

12.4 Dead logic
---------------

The patch leaves three gates of the base without a load. They are listed
below by their names in the base netlist of the release 1.7 run.

============ ============ ==============================================
Gate         Master       Formed
============ ============ ==============================================
``_25701_``  ``AO32x1``   the next state of ``select_changed``
``_25707_``  ``AO32x1``   the next state of the RECENTRE pulse, from its
                          write term and the base's hold term
``_25706_``  ``INVx1``    ``run_next`` inverted for that hold term, with
                          ``_25707_`` as its only load
============ ============ ==============================================

The gates stay in place. Their outputs are left open and their inputs
move to the nearest group's tie-low net (group 01 for ``_25701_``, group
02 for the other two), so that none floats and the gates no longer
toggle. Removing them would change the base layers. When a retired
gate's input net loses its last load, the gate that drives it is retired
the same way, back to registers and ports. In this change only the
inverter's output loses its last load, so the inverter follows the
AO32 that it fed. Its own input, ``run_next``, still feeds the D input
of ``u_centre.read_run``, and every other input net of the three gates
keeps other loads. The spare inventory (``make spare-inventory``) lists
the three as retired. The binding script takes only cells of the groups,
so it does not take them, and a later change that needs an AO32 or an
inverter there binds it by name.

12.5 Layers and routing
-----------------------

The change is routed on the base's signal layers, M2 to M6, and reaches
the spares' pins on M1 through V1. M7 to M9 carry only power. The
router also rewires nets that it was not asked to route, even fixed or
dont_touch ones (the tool notes of the sign-off command, on ECOs). The
route therefore runs in a scratch session, which reads the edited DEF,
turns every other net into special wiring with the same shapes and
routes only the changed nets. Special wiring is an obstacle that the
router may not change. The changed nets' wiring is then spliced into the
edited DEF, so every other net keeps its wires exactly.

The changed nets are the cones' own nets and the nets that gain or lose
a pin. In the release 1.7 run they are the 96 nets listed below.

=============================================== =======
Nets                                            Count
=============================================== =======
Cones' own nets                                 48
Base registers' outputs read by the cones       26
Spare flops' QN                                 3
``rst_n`` copies read by the cones              3
Old D net of ``active_sel``                     1
Other input nets of the retired gates           6
Tie-low nets of the groups in use               9
In all                                          96
=============================================== =======

The old D nets of ``select_changed`` and the RECENTRE pulse, and the
inverter's output, are driven only by retired gates. They are deleted
with their wiring, so sign-off counts 99 changed nets. The sign-off
frozen table keeps ``base_layers`` and holds V0, V6 to V9, M7 to M9 and
Pad. M1 changes only by the landing of new V1 vias.

12.6 Timing
-----------

Spares of one master lie in groups 21 um apart, and a cone spreads over
several groups (nine in the release 1.7 change), so its nets run up to
about 56 um and an ``rst_n`` copy up to about 110 um. The spare flops'
QN nets, 1 to 5 um long in the base, grow to as much as 23 um, and the
QN net of ``active_sel`` grows from 1.5 to 51.7 um. Each spare stage
then takes 18 to 107 ps at SS with its wire. In the release 1.7 change the
longest changed path runs from ``active_sel`` through six spare stages
back into ``active_sel``, and the shortest for hold from
``u_locator.rx_c`` through one spare NOR2 into the flop that holds
``report_c``. The figures at the changed registers are listed below
(flow timing on extracted wires).

=================================== ============= =============
Run                                 Setup at SS   Hold at FF
=================================== ============= =============
Release 1.2 ECO, new cells          501.2 ps      35.3 ps
Release 1.3 ECO, spares             586.0 ps      36.7 ps
Release 1.6 ECO, spares             312.6 ps      37.9 ps
Release 1.7 ECO, spares             327.2 ps      45.5 ps
=================================== ============= =============

A setup miss would be met by binding the gate to a nearer spare, or by
a group's ``BUFx2`` ahead of a long wire. A hold miss would be met by
the group's ``HB1xp67`` in series with the short path, or by a spare
farther away. No new cell is added in either case.

The change adds three loads to the QN of ``active_sel`` (an inverter
and two AO22s, in groups 02, 03 and 09), which starts paths of the
one-cycle update loop (section 10) into ``u_position.emit_ptr[8]``. At
sign-off (SS) the worst of them had 155.5 ps in the release 1.2 base,
125.6 ps after the release 1.2 ECO and 132.1 ps after the release 1.3
change, so added load alone cost the loop 23 to 30 ps in those runs. In
the release 1.7 run the worst path into ``emit_ptr[8]`` has 175.4 ps
in the base, from ``u_period.last_round[4]``, and 168.2 ps in the ECO
revision, from ``active_sel``. The same loads cost the path from
``active_sel`` into the ratio divider's ``divisor[14]`` 77.8 ps, from
189.2 ps in the base to 111.4 ps.

12.7 Spares or new cells
------------------------

A change is made on spares when every changed path keeps at least 100
ps of setup at SS after 43 ps for each spare stage that it gains and 30
ps for each of its nets that gains spare loads. The changed registers
keep over 300 ps, so the functional change is made on spares. The
one-cycle update loop, whose worst path had 155 ps in the release 1.2
base, keeps 155 - 30 - 43 = 82 ps with one stage and no more than 125 ps
with added loads alone, so a change inside the loop is made with new
cells on the base layers, as the release 1.2 ECO was.

12.8 What is left
-----------------

After the release 1.7 change the partition keeps 238 of its 289 free
spares in its 17 groups, and the top keeps all 952 of its 56 groups, as
listed in the integration notes. Near the select the change takes about
half of what two groups held. Within 20 um of ``active_sel`` 18 of 34
spares are used, among them three of the four NOR2 and both AOI21. A
later change in the same unit draws on groups farther out, with longer
nets, and is judged by section 12.7. The script starts from the base
database, so a second change on top of this one needs the script to
start from the ECO's database and count the spares that this change
took as used, which it does from their connections.

13 Deep-buffer derivative
=========================

The deep-buffer derivative serves line cards whose demapper bursts
longer than a buffer of 512 blocks can absorb. Its partition holds 1,024
blocks in eight macros, four in each bank, with 3,072 sideband flops,
and its top holds four such partitions beside the base's deskew slices
and their eight macros. Throughput, ports, clocks, modes and every
target are the base's. The function is the base revision's, with the
mask switch at the register write. The deferred switch of the
functional change (section 11) is a patch of the base revision and is
not applied to the derivative.

The derivative's main figures are listed below beside the base's. The
cell counts come from the synthesis of each level at this revision, the
die sizes from the floorplan scripts, and the base's power, as sign-off
charges it, from the sign-off figures recorded by the release 1.3 run.

=================================== ====================== ======================
Figure                              Base                   Derivative
=================================== ====================== ======================
Buffer depth                        512 blocks             1,024 blocks
Macros in a partition               4                      8
Macros in the block                 24                     40
Sideband flops in a partition       1,536                  3,072
Clock gates in a partition          50                     82
Synthesized cells, partition        14,488 with 4 macros   20,436 with 8 macros
Synthesized registers, partition    4,001                  5,552
Partition die                       134.0 x 56.2 um,       167.9 x 65.3 um,
                                    7,527 um2              10,970 um2
Top die                             205.2 x 272.2 um,      237.6 x 307.3 um,
                                    55,847 um2             73,005 um2
Partition power at sign-off         34.3 mW, measured      about 64 mW, budget
Top power at sign-off               203.2 mW, measured     about 320 mW, budget
=================================== ====================== ======================

13.1 Configuration
------------------

One RTL serves both depths. The package takes EB_DEPTH from the define
FXR_EB_DEPTH, and takes 512 where the define is absent. The design
descriptions of ``fxr_recon_deep`` and ``fxr_top_deep`` set it to 1,024,
and the build passes it to synthesis for those two levels alone. Only
512 and 1,024 are accepted, and the buffer stops elaboration at any
other depth. The reference model takes its depth and its high limit
from the same define, so the derivative's bench is the locked testbench,
unchanged.

The base levels carry no define, so their netlists stay as released. A
rebuild of both base levels at this revision was compared with ``cmp``
against the release 1.3 build. The partition's synthesized netlist, and
the floorplan, placement, DEF and GDS of the partition and of the top,
are equal to release 1.3's byte for byte.

The derivative's levels run the base's constraints and layout scripts.
The scripts find the macros, the partitions and their sizes by query, so
the outlines below follow from the same rules with the derivative's
figures. Four settings act on the derivative alone: the M5 keep-out
of section 13.6, the scaling of the top's pins to its die (section
13.9), the top's grid over the deep partitions (section 13.7) and the
top's hold repair with 16 ps in hand (section 13.11).

13.2 Latency target and headroom
--------------------------------

The latency target is 256 positions at both depths (LATENCY_TARGET in
the package, no longer EB_DEPTH / 2). The latency (153.6 cycles), the
deskew budget of section 4 and the centring rule of section 3 are
therefore the base's. The low limit stays at 8 blocks and the high limit
is EB_DEPTH - 8, which is 1,016 blocks at 1,024 and 504 at 512. Every
added block is burst headroom.

The headroom is counted from the target fill, 256 / R blocks, to each
limit. A demapper burst delivers two blocks every cycle, which is what
the testbench's demapper sends in a burst. The output takes (5/3) / R
blocks a cycle. The trim reaches its limit of 2^-8 emits a cycle at an
error of two positions (proportional gain 2^-9), so it stands at that
limit through a burst or a pause. A burst therefore fills the buffer by
2 - (5/3 + 1/256) / R blocks a cycle, and a pause drains it by
(5/3 - 1/256) / R blocks a cycle.

The headroom is listed below at the spacing of the testbench's buffer
run (n = 1) and at the reset spacing (n = 1023). Each entry gives the
blocks between the target fill and the limit and, in parentheses, the
cycles that a burst or a pause takes to cross them. The pause headroom
is the same at both depths, because the target and the low limit are.

====== ===== ======== ========= ========= ============== ============== ============
n      k     Target   Burst     Pause     Burst at 512   Burst at       Pause, both
             fill     rise      drain                    1,024          depths
====== ===== ======== ========= ========= ============== ============== ============
1      20    256.0    0.329     1.663     248 (753)      760 (2,307)    248 (149)
1      10    134.1    1.125     0.871     370 (329)      882 (784)      126 (145)
1      1     24.4     1.841     0.158     480 (261)      992 (539)      16.4 (103)
1023   20    256.0    0.329     1.663     248 (753)      760 (2,307)    248 (149)
1023   10    128.0    1.165     0.831     376 (323)      888 (762)      120 (144)
1023   1     12.8     1.916     0.083     491 (256)      1,003 (523)    4.8 (58)
====== ===== ======== ========= ========= ============== ============== ============

Rise and drain are in blocks a cycle. At 1,024 a burst is absorbed 3.1
times as long as at 512 at k = 20, about 2.4 times at k = 10 and about
2.1 times at k = 1.

The bench check of ``fxr_recon_deep`` measured the same breach. Its
buffer run, at n = 1 and 1,024 blocks, reported::

   buffer burst at k = 20: group fell after 2324 cycles at an estimated fill of 1019.6
   buffer burst at k = 10: group fell after 799 cycles at an estimated fill of 1031.8

These are 17 and 15 cycles after the derived 2,307 and 784. The
estimated fills above 1,016 account for 11 and 14 of them, the cycles
between the breach and the group's fall, in which the burst goes on.
The rest is a start 2.0 and 1.1 blocks below the target fill, inside the
latency band.

A target of half the buffer, 512 positions at 1,024, was refused,
because two cases of the locked testbench then fail (the design review,
DV-01):

- With no available slot at a spacing of 2 (R = 41), the target fill
  would be 12.5 blocks, at least the centring minimum of 10. The
  partition would centre and the group align, where the fill run
  expects CENTRE_FAIL and no alignment. At 256 positions the target fill
  is 6.2 blocks and centring is refused.
- At k = 1 and n = 1 the target fill would be 48.8 blocks, 40.8 above
  the low limit, which a pause drains in about 257 cycles at the
  trimmed rate, three cycles before the buffer run's 260-cycle pause
  ends. With the latency anywhere in its band (3.8 blocks, 24 cycles
  each way) the pause can end before the fill crosses the limit, where
  the run expects a breach. At 256 positions the fill crosses it after
  103 cycles.

13.3 Sideband flops and clock gating
------------------------------------

Each block keeps its sync header and parity in three flops, 3,072 in a
partition at 1,024. Each bank holds 512 rows of three flops. The rows
are grouped by 16 behind one clock gate each, 32 gates a bank and 64 in
all (32 in the base). A group's gate opens when its bank writes a row of
the group, and the row's four low bits then pick the one row written, so
every flop holds its value through an enable mux of its own. With the
eight gates of the prefetch queue and ten on registers, counters and the
rate word, the partition has 82 clock gates (50 in the base).

The write enable decode compares the five upper row bits of each bank's
write with each group (four in the base) and the four low bits with
each row. The macro enables decode the two upper row bits into one of
four macros a bank. On the read side each bank selects the three bits
of one of its 512 rows (a 512:1 select, 256:1 in the base) and the read
data of one of its four macros.

13.4 Read select and timing
---------------------------

The landing row is the fetched row, registered as the macros are read.
In the next cycle it selects the read data of one of the four macros of
its bank, which arrives 218 ps after the clock, and the sideband bits of
one of the bank's 512 rows. Both selects end at the entry flops of the
prefetch queue, and the deeper buffer adds one 2:1 level to each. No
pipeline stage was added. Timed on the two synthesized netlists at SS
with ideal clocks and pin loads alone, the sideband select, the later of
the two, arrives at the queue 681 ps after the clock, against 623 ps in
the base, which leaves 332 ps.

Synthesis keeps 40 ps of setup margin beyond the constraints and times
with ideal clocks. Its worst path in the derivative was -133 ps, from
``u_ebuf.fetch_ptr[1]`` to ``fetch_ptr[8]``, the wider fetch pointer's
compare and add, against -67 ps in the base (in the phase generator's
multiplier). The fetch pointer is a one-cycle loop, like the other
pointer updates (section 1.3), so no stage can be put into it. The
largest step of the path is one inverter of ``fetch_ptr[1]``, 174 ps at
a slew of 344 ps, because it drives the read address of the four macros
of a bank where the base's drives two. Layout buffers such a net, and
the first placed and routed deep partition met setup at SS with no
change to the RTL.

13.5 Size
---------

The plan estimated the derivative as the base's cells plus 1,536
sideband flops and about 1,500 cells of write enables, clock gates and
the deeper read select, about 3,000 cells more. The first synthesis gave
20,436 cells, 5,552 registers and 82 clock gates (14,488, 4,001 and 50
in the base) and 5,224 um2 with the macros (3,317 um2). At the
floorplan the partition has 20,428 standard cells (the synthesized
count less its eight macros, which the synthesized counts above include
and the counts of section 6 leave out) and 3,427.7 um2 of standard
cells, each flop counted as its scan flop (2,507.8 um2 in the base). With
the eight macros (2,247 um2) the design area is 5,675 um2.

The growth of 5,948 cells is shared out below, counted on the two
synthesized netlists by master and by the cells that serve one sideband
flop or lie between the sideband flops and the prefetch queue. The
enable muxes, the read select and the clock gates, for which the
estimate allowed about 1,500 cells, came to 4,096.

========================================== ============
Part                                       Cells added
========================================== ============
Sideband flops                             1,536
Enable muxes of the sideband flops         3,360
Sideband read select                       704
Clock gates                                32
Macros                                     4
Wider pointers (15 registers) and the rest 312
In all                                     5,948
========================================== ============

A sideband flop has only an inverted output, and its group's gate opens
for a write to any of the group's 16 rows. Each flop therefore holds its
value through its own mux, an AO21 that takes the new bit when its row
is written and its own output, through an inverter, when it is not, or
an OAI21 that reads the inverted output directly. The 3,072 flops carry
5,952 such cells (2,880 AO21, 2,880 inverters and 192 OAI21), against
2,592 for the base's 1,536, so each added flop brings about two cells of
enable with it where the estimate allowed a share of a row decode. Each
added flop is also one more input of its bank's read select, which
synthesis builds from OA332 and AND trees, about 0.46 cells an input.
Each added flop therefore costs about 3.7 cells.

The outline is derived from the design as synthesized. No cell is added
to pad it or removed to fit it.

13.6 Partition floorplan
------------------------

The partition follows the base's rule of section 7.1. The core is 2.5
times as wide as tall at 54% utilization, and its north edge lies a
whole number of 2.16 um steps above the die's origin, so that the
macros flush with it stand on the M4 tracks. The base's die adds
2.16 um on every side; the derivative keeps that on the west and east
and adds 0.54 um on the north and south, to meet its die-area goal. Its
core is then 64.26 um tall, 238 rows and no whole step. The outline is
derived below beside the base's.

========================================== ================== ==================
Item                                       Base               Derivative
========================================== ================== ==================
Standard cells, scan flops counted         2,507.8 um2        3,427.7 um2
Macros (8.36 x 33.6 um each)               4, 1,123.6 um2     8, 2,247.2 um2
Design area                                3,631.4 um2        5,674.9 um2
Core at 54%                                6,725 um2          10,509 um2
Core                                       129.708 x 51.84 um 163.566 x 64.26 um
Margin, west and east / north and south    2.16 / 2.16 um     2.16 / 0.54 um
Core's north edge above the die's origin   54.0 um, 25 steps  64.8 um, 30 steps
Die                                        134.028 x 56.16 um 167.886 x 65.34 um
Die area                                   7,527 um2          10,970 um2
Die-area goal                              7,600 um2          11,000 um2
========================================== ================== ==================

The derivative's goal of 11,000 um2 was derived from the estimate of
section 13.5, which expected about 10,400 um2. At the specified 54% the
core as synthesized is 162.162 x 64.8 um, and with the base's 2.16 um
margins the die would be 166.482 x 69.12 um, 11,507 um2, as release 1.4
built it. The requirements set the utilization over the core and leave
the margin free, so the north and south margins were narrowed instead
of packing the core or cutting the design. 0.54 um is the narrowest
whole number of two rows and 15 M2 tracks that keeps the rails and
implants of the outer rows inside the outline: with no margin they
stood 0.023 um outside it, and the top's routes to the south pins
shorted against the partition's obstruction. 0.54 um is not a whole
number of M4 tracks, so the core's height gives way instead: it ends
on the step at 64.8 um, and the macros stand flush with it on the M4
tracks. The south pins keep clear of the core's M5 strap pairs, which
now end 0.54 um from the edge (run record of the derivative's layout,
section 5).

The eight macros stand in one row against the north edge at mid-width,
as four back-to-back pairs (R0 and MY). Facing pin edges have an
18.02 um pin channel between them, three channels in all, and every
other gap between macros is zero. The row is 8 x 8.36 + 3 x 18.02 =
120.94 um wide, which leaves 21.3 um of tapped rows on each side to the
core edge and 30.66 um of full rows below the macros. The keep-out round
each macro is 1.08 um, and the rows are tapped as in the base. The
units stand as in section 7.1, the input stage and locator on the west,
the prefetch queue, predictor and assembler on the east, and the phase
generator and registers along the south edge.

An M5 keep-out 0.1 um wide covers each macro's pin edge. With four
pairs every phase of the M5 tracks meets some pin edge, and the first
route dropped vias onto the pins of two pairs, whose M4 enclosure
reaches the macro's own supply rails. That route left 809 violations
at those two pairs' pin edges, and none remained with the keep-out. The
base's two pairs route clean without it, and its layout stays as
released.

The pins keep the base's edges. Their order along an edge follows the
partition's own placement, so most signal pins stand in another place
than in the base (290 of the 382 in release 1.4, integration notes,
section 13.2). The west edge holds 159 pins on 65.3 um (0.41 um apart),
the east 137 (0.48 um), and the south 86 on 167.9 um (2.0 um), between
the core's M5 strap pairs. Spare groups follow section 7.3, so every
register lies within 20 um of a group, with a covered disc of 15 um and
a band of 4 um kept before each macro's pins.

13.7 Power
----------

Sign-off charges each macro the limits' 2 mW of access on top of the
kit model's clock-pin energy. The base partition reads 34.3 mW in the
sign-off figures recorded by the release 1.3 run, of which 5.55 mW is
standard cells, so each of its four macros is charged 7.19 mW, about
5.2 mW of it for the clock pins at 937.5 MHz. The derivative's budget
is derived below (the design review, DV-02).

=================================== ===================================== ==========
Item                                Derivation                            Power
=================================== ===================================== ==========
Macro                               5.2 mW clock pins and 2 mW access     7.2 mW
Macros of a partition               8 x 7.19 mW                           57.5 mW
Deep partition                      macros and about 6.5 mW of cells      about 64 mW
                                    (5.55 mW in the base)
Deep top                            4 x 64 mW, 8 deskew macros            about 320 mW
                                    (57.5 mW) and the top's cells
                                    (8.5 mW)
=================================== ===================================== ==========

The partition's grid is the base's (M5 straps 1.35 um apart in the core
and over the macros, M6 straps 5.4 um apart). Its first floorplan,
routed unchanged, read 0.251% against 0.4% at 64.07 mW, so it was kept.
Sign-off charges a partition's whole current at the centre column of
its M6 pins, which for the deep partition lies at x = 99.657 um, almost
midway between the bump columns at 87.5 and 112.5 um. With the base's
top grid the first floorplan, routed unchanged, read 2.69% on VDD and
2.96% on VSS against 1.6%. The current ran along the pins to the
nearest M7 strap, up M7 to M8, and up to 10 um along M8 to the nearest
M9 strap of the net. The top's grid over the deep partitions therefore
takes the settings below, which the Makefile gives the deep top alone.
It read 1.41% and 1.44% (the derivative's run record, section 3).

================= ====================================== ====================================
Layer             Base top                               Deep top
================= ====================================== ====================================
M7 over a         0.544 um every 2.7 um, spacing 0.5     0.544 um every 1.8 um, spacing
partition                                                0.072, a VSS and VDD pair on either
                                                         side of the partition's centre
M8                1.4 um every 5 um, spacing 1.1         2.0 um (the layer's widest) every
                                                         6 um, spacing 1.0
M9                one 1.6 um pair a bump column          two 2.0 um straps of each net under
                                                         every 16 um pad, 6.9 and 2.4 um
                                                         from its centre
================= ====================================== ====================================

The M9 change halves the M8 run to the nearest strap of the net. The
margin of 0.16% rests on sign-off's centre-column load, as the base's
did. The partition's cells in fact feed their pins along their length.

13.8 Clock budget
-----------------

The clock targets are the base's. Insertion delay is at most 600 ps
and skew at most 100 ps, flat over every register and macro clock pin
of both levels, with the split of section 8.3. The release 1.3 run
measured 375.9 ps of insertion delay and 69.1 ps of skew across the
ECO revision's top and partitions, whose tree is the base's (run record
of the metal-only change), which leaves 224 ps of insertion delay and
31 ps of skew in hand. The deep partition is 1.24 times as wide and
1.17 times as tall as the base's, and its tree carries 1,551 more
registers, 32 more clock gates and eight more macro clock pins (four
more macros, each with a write and a read clock pin). Its macro clock
pins join the register tree by the rule of section 8.3.

13.9 Top floorplan
------------------

The top follows the base's rule of section 7.2. The partitions are
stacked on the west, unrotated, 16.4 um from the die edge, with a
10.8 um channel below the lowest. Each partition's origin stands on
the whole 2.16 um step nearest to a 10.8 um channel above the partition
below, so the channels between partitions are 10.8 um in the base and
10.26 um in the derivative, whose partition is 65.34 um tall; the
limits are 9 and 12 um. East of them an 18 um pin channel leads to the
deskew pairs, each centred on its partition as in the base, and 16 um
of read logic and output registers lie east of the pairs. The width is
rounded up to a whole 2.16 um step. The core ends at the top of the
last partition and the die 2.16 um above it, so the derivative's height
is a whole number of rows but no whole step. The outline is derived
below.

========================================== ================== ==================
Item                                       Base               Derivative
========================================== ================== ==================
West margin                                16.416 um          16.416 um
Partition width                            134.028 um         167.886 um
Pin channel, deskew pair, east, margin     18 + 16.72 + 16    18 + 16.72 + 16
                                           + 2.16 um          + 2.16 um
Width                                      205.2 um           237.6 um
Partition height                           56.16 um           65.34 um
Channels, lowest / between                 10.8 / 10.8 um     10.8 / 10.26 um
Height, 2.16 + channels + 4 partitions     272.16 um          307.26 um
+ 2.16
Aspect (height to width)                   1.33               1.29
Die area                                   55,847 um2         73,005 um2
Die-area goal                              56,400 um2         75,000 um2
========================================== ================== ==================

The top's goal of 75,000 um2 was derived as four partitions at their
goal of 11,000 um2 with the base's margins and channels. With the
partition of release 1.4 (69.12 um tall) the top was 237.6 x 324.0 um,
76,982 um2. After release 1.4, with 0.54 um partition margins and
11.88 um channels, it was 237.6 x 315.36 um, 74,930 um2, within the
goal by 70 um2, but the partitions' macros and the last partition's
north gap broke the rules of sections 7.1 and 7.2. With the partition
of section 13.6 and 10.26 um channels it is 237.6 x 307.26 um,
73,005 um2.

The pins keep the base's order by edge. Each pin stands at its share of
its edge in the base's pin order, moved to the nearest track of its
layer. The west edge holds 636 pins on 307.26 um (0.48 um apart on
average), the east 533 (0.58 um), and the south 113 on 237.6 um
(2.1 um).

13.10 Names and views
---------------------

The derivative keeps the module and cell names ``fxr_top`` and
``fxr_recon``, because the locked testbench instantiates ``fxr_top`` and
sign-off binds the partition by its module name (the design review,
DV-03). Its views are told apart from the base's by their file names and
release. A chip library holds either the base or the derivative, never
both. No view is renamed after sign-off, so every view handed off is
the one that sign-off read.

13.11 Open items
----------------

The derivative's open items are listed below, with the figures of the
release 1.7 run.

=================================== ============== ============== ==============================
Item                                Goal           Figure         Cause
=================================== ============== ============== ==============================
Block standard-cell power           28.5 mW        35.19 mW       the base's miss (30.92 mW) and
                                                                  about 1 mW more in each
                                                                  partition (section 13.7)
Block hold and delay cells          6,500          10,262         1,551 more flops a partition,
                                                                  the partition's inputs
                                                                  repaired 10 ps earlier, 16 ps
                                                                  of hold margin at the top, no
                                                                  recovery tried
=================================== ============== ============== ==============================

Both are the base's own goals, which the derivative takes over. Their
figures come from the own targets check of the deep layouts with both
levels' sign-off outputs (34.95 mW and 9,704 in release 1.6, 34.89 mW
and 9,048 in release 1.4), and both stand in ``signoff/pending``. The
flat setup miss of release 1.5 (-14.1 ps, run record of the
derivative's layout, section 6) is gone on the layouts of release 1.6
and 1.7 (+50.5 ps in release 1.7). The die-area goals of both levels,
open in release 1.4, are met by the outline of sections 13.6 and 13.9,
which also keeps the plan's rules for flush macros and the gap north of
the top's last partition.
