.. ----------------------------------------------------------------------
.. integration.rst    Hand-off views and integration notes
.. ----------------------------------------------------------------------

==============================
Jacana-FXR integration notes
==============================

1 Hand-off views
================

Jacana-FXR is placed in the chip as one hard block, the top
``fxr_top``. The top contains four placed copies of the partition
``fxr_recon`` (``u_recon_0`` to ``u_recon_3``), whose layout is merged
into the top's GDS. The partition's own views are handed over as well,
for flat timing and for review of the merged layout. Chip integration
places only the top.

The block ships in three revisions, the third being the deep-buffer
derivative of section 13. The base revision is built from the frozen
RTL. The ECO revision applies the deferred mask switch (the interface
specification, section 8) as a metal-only change on the routed base
partition, built on the partition's spare cells (section 12). In release
1.7 the RTL was frozen again at commit 7d959f0, which holds the read
side of every revision in IDLE while STATUS.RATE_HOLD is 1 (the
interface specification, section 4.3). Every level of the three
revisions was laid out again inside the outlines of the earlier
releases, with the tops' pins where they were (section 3.3), and the ECO
revision was made again on the new base partition. Every
cell of the base partition, fill included, keeps its master and place,
and the two partitions differ only in the layers M1 to M6 and V1 to V5,
the layers that sign-off's frozen check of the ECO partition finds
changed. M1 changes only where a new V1 lands on a cell pin. The ECO top
is the base top's database, placement and routing, with the ECO
partition's views and GDS. The base and ECO revisions are written by
``make handoff`` into ``build/handoff/base/`` and ``build/handoff/eco/``,
one folder for each level. The deep-buffer derivative's views are written
beside them into ``build/handoff/deep/`` (section 13).

1.1 Files
---------

Each level's folder holds the files listed below (``LEVEL`` is
``fxr_recon`` or ``fxr_top``).

=========================== ===================================================================
File                        Contents
=========================== ===================================================================
``LEVEL.gds``               layout from the final DEF, the SRAMs as empty cells (section 8);
                            the top's holds the partition's layout of the same revision
``LEVEL.lef``               abstract with pins and obstructions, from the final database
``LEVEL.SS.lib``            timing model at SS (0.63 V, 100 C), written in a session of its own
``LEVEL.TT.lib``            timing model at TT, written in a session of its own
``LEVEL.FF.lib``            timing model at FF (0.77 V, 0 C), written in a session of its own
``LEVEL.v``                 final netlist, flat, with the SRAMs (and at the top the partitions)
                            as cells
``LEVEL.SS.spef``           parasitics of the final layout, one extraction for all corners
``LEVEL.TT.spef``           the same extraction as ``LEVEL.SS.spef``
``LEVEL.FF.spef``           the same extraction as ``LEVEL.SS.spef``
``LEVEL.func.CORNER.sdc``   stand-alone constraints, functional mode, one file for each of SS,
                            TT and FF (section 3.3)
``LEVEL.shift.CORNER.sdc``  stand-alone constraints, scan shift mode, one file a corner
                            (section 3.3)
``LEVEL.pins.txt``          pin order: edge, order along the edge, layer and position of each pin
=========================== ===================================================================

Each revision's folder also holds ``checks.txt`` with the results of
the constraint checks, and ``MANIFEST.sha256`` with the SHA-256 sum of
every file in it. The ECO folder holds ``pin_order.txt``, the
comparison of its pin orders with the base's.

The timing models are written from the final database, with the
project's functional constraints less the port drivers and with
``scan_en`` left free, on the built clock tree, so that each model
carries its insertion delay. Each corner is written in a session of its
own, because with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses. The top's models read
the partition's model of the same corner.

The kit has a single set of RC rules, so one extraction serves every
corner. Sign-off extracts once as well and times SS, TT and FF on the
same parasitics (its SS, TT and FF files are identical). The three SPEF
files of a level are therefore the same file under three names, as the
manifest shows. Sign-off extracts the layout again with its own via
resistances, so its slack differs from that on the hand-off SPEF by a
few ps (section 3.2).

1.2 Sources of each revision
----------------------------

The databases from which each revision's views are taken are listed
below. In the release 1.7 run all of them come from the layouts of that
run, made in one working build at commits e648e61 and 592424c. The
inputs of the base partition and of the tops are those of the freeze at
7d959f0, and the deep partition's differ only in its hold repair
(section 11).

=================== ======================================= =======================================
Level               Base                                    ECO
=================== ======================================= =======================================
Partition layout    routed partition                        the routed partition rewired in metal
                                                            on its spare cells
Partition views     written from the routed partition       written from the ECO database
Top database, SPEF  routed top                              the base's routed top
Top layout, GDS     routed top, with the base partition     the base's DEF streamed again with the
                                                            ECO partition's GDS
Top netlist         routed top                              the base's (the top is unchanged)
=================== ======================================= =======================================

In the release 1.7 run the ECO top's netlist, SPEF, LEF view, SDC files
and pin order are the base top's byte for byte (their sums in the two
manifests are equal). Its GDS and timing models differ from the base's,
because they take in the ECO partition.

2 Clock
=======

``clk`` enters on M5 at the top's southwest corner, 8.22 um from the
west edge on the south edge, beside the chip's clock point that the
demapper and the demux share. ``ring_clk`` enters on the south edge at
139.1 um. The tree runs north in the west margin and along each channel
to the partitions' clock pins at mid-width of their south edges. The
top's own registers are balanced to the partitions' insertion delay.
From release 1.1 every SRAM of both levels is clocked about one tree
level (20 to 40 ps) before the registers that write and read it, and
from release 1.2 never more than 75 ps before the latest register in
the tree stage's estimate (design plan, section 8.3). The skew below
includes the SRAMs and the spare flops.

The insertion delay and skew of ``clk`` are listed below, so that the
demapper and the demux can be balanced to the block. Insertion counts
from the ``clk`` pin of the top to the clock pins of every register and
SRAM of both levels. The flat figures come from the flat timing of
``make checks`` on the base layouts of the release 1.7 run, with
sign-off's parasitics. The mean arrivals come from the timing sessions
of ``make handoff`` on the base revision in the same run. The ECO
revision's flat figures differ by less than 1.5 ps (skew 83.3 ps at SS,
partition clock pin to its registers 183.5 ps).

============================================ ========= ========= ========= ===========
Figure                                       SS        TT        FF        Limit
============================================ ========= ========= ========= ===========
Insertion delay, flat, latest register       379.0 ps  not run   230.5 ps  600 ps
Skew, flat, every register and SRAM          83.7 ps   not run   45.7 ps   100 ps
Top ``clk`` pin to a partition's clock pin   177.8 ps  not run   110.4 ps  300 ps
Partition clock pin to its registers         182.1 ps  not run   110.0 ps  250 ps
Mean arrival at the top's registers          335.8 ps  251.4 ps  203.7 ps
Mean arrival, ``ring_clk``                   94.9 ps   70.5 ps   56.3 ps
============================================ ========= ========= ========= ===========

The demapper's and the demux's registers should see ``clk`` about
336 ps after the chip's clock point at SS (204 ps at FF), so that the
port budgets of section 3 hold as written. An offset between the three
comes straight off the port budgets, since the budgets count from the
block's own clock arrival.

3 Port timing
=============

3.1 Budgets
-----------

Every port budget counts from the mean arrival of its clock at the top's
registers, not from the clock pin. The demapper, this block and the
demux balance their insertion delays (section 2), so a budget is the
time that the neighbour's register and wire may take. The budgets are
listed below. Minimum delays are 0 on every port, so the whole hold
check lies inside the block.

=========================== ============ ============= ========================================
Ports                       Clock        Budget        Where measured
=========================== ============ ============= ========================================
``dmp_*``                   ``clk``      430 ps in     neighbour abuts on the west edge
``dmx_*``                   ``clk``      530 ps out    across a channel on the east edge
``ring_in_*``               ``ring_clk`` 4.5 ns in     south edge, east part
``ring_out_*``              ``ring_clk`` 4.5 ns out    south edge, east part
``scan_en``, chains 0 to 18 ``clk``      430 ps in,    south edge, the demapper's and the
                                         530 ps out    demux's budgets
chain 19                    ``ring_clk`` 4.5 ns each   south edge, the ring's budget
``rst_n``, ``ring_rst_n``   none         1.0 ns bound  assertion skew to the synchronizers only
=========================== ============ ============= ========================================

In the shift mode every clock runs at 10 ns and the same budgets apply.
The resets are asynchronous inputs. Their only bound is a
``set_max_delay`` of 1,000 ps that ignores clock latency, so that the
assertion reaches both synchronizer flops within one ``clk`` period.

3.2 Slack at the ports
----------------------

The worst slack of the port paths of the top is listed below for both
revisions, setup at SS and hold at the worst corner (FF for every
group), from the project's constraints on the hand-off netlist and SPEF
(``make handoff`` in the release 1.7 run, the sessions
``work/REVISION/fxr_top/reference.func.CORNER.log``). A bus group gives
the worst of its ports.

=================== ============ ============ ============ ============
Ports               Setup, base  Setup, ECO   Hold, base   Hold, ECO
=================== ============ ============ ============ ============
``dmp_*``           +366.4 ps    +366.9 ps    +22.3 ps     +22.1 ps
``dmx_*``           +309.6 ps    +309.6 ps    +42.6 ps     +42.6 ps
``ring_in_*``       +5,240.9 ps  +5,240.9 ps  +9.1 ps      +9.1 ps
``ring_out_*``      +5,322.9 ps  +5,322.9 ps  +48.5 ps     +48.5 ps
``scan_in``         +252.9 ps    +253.2 ps    +6.1 ps      +6.1 ps
``scan_out``        +246.3 ps    +246.3 ps    +38.8 ps     +39.2 ps
``rst_n``           +632.7 ps    +632.7 ps    none         none
``ring_rst_n``      +894.1 ps    +894.1 ps    none         none
=================== ============ ============ ============ ============

The worst hold paths at the ports start at a scan input and at
``ring_in_data``. The resets have no hold check. Over all paths of the
top the same sessions read +196.4 ps of setup at SS and +6.1 ps of hold
at FF, and the sign-off run of the top read +208.9 ps and +4.7 ps on its
own extraction.

3.3 Stand-alone constraints
---------------------------

The project's constraints place the port budgets with procedures of the
sign-off command, which measures the built tree and names the register
nearest the mean clock arrival as the budgets' reference. The hand-off
SDC files stand alone: each names its reference register by
``-reference_pin`` and gives every budget as a number. The project's
constraints choose the register anew at each corner, and on the layouts
of release 1.1 no single register came within 1 ps of every corner's
choice (1.08 ps at the top), so each mode is handed over as one file a
corner, each naming its corner's register. A chip-level timer reads the
file of the corner that it times.

``make handoff`` checks each file by reading it in a fresh session of
the open timer against the hand-off netlist and SPEF, at SS, TT and FF.
A file passes when it reads with no warning or error, check_setup
reports nothing (no unconstrained endpoint, no unclocked register), and
the worst setup and hold slack of all paths, of the paths from the
inputs, of the paths to the outputs and of each port bus equal those of
the project's constraints on the same netlist and SPEF within 1 ps. The
results of the release 1.7 run are listed below.

============ =========== ============== ============== ===========
Revision     Level       func, largest  shift, largest Result
                         gap            gap
============ =========== ============== ============== ===========
base         fxr_recon   0.00 ps        0.00 ps        pass
base         fxr_top     0.00 ps        0.00 ps        pass
ECO          fxr_recon   0.00 ps        0.00 ps        pass
ECO          fxr_top     0.00 ps        0.00 ps        pass
============ =========== ============== ============== ===========

Every file read without a warning, and check_setup reported nothing in
any session. Every signal pin of each LEF view lies on the layer and at
the position that the final DEF gives it (382 and 1,282 signal pins).
The pin orders of the ECO revision equal the base's at both levels (384
and 1,284 pins with the supplies). The top places its pins from release
1.1's pin order (``constraints/fxr_top.pins.txt``), and from release 1.6
the partition keeps the core of its first release, so that its outline
stays as released. ``make release-pins``, which compares the outline and
every pin shape of both LEF views with an earlier release's hand-off,
found them equal to release 1.1's up to release 1.5. Against release
1.6's base views, built again from its commit (82fa690), it found the
top's outline and 1,282 signal pins unchanged in the release 1.7 run.
The partition's outline is unchanged, but 375 of its 382 signal pins
moved, all of them along their own edges. The pin placer orders and
spaces each edge by the partition's placement, which the new netlist
changed, so 368 of the partition's 384 pins (with the supplies) also
take another place in their edge's order (``scripts/pin_order.py
compare --by-edge``). In release 1.6, against release 1.5, 378 pins had
moved and their order had stayed. The partition is placed only inside
the top, so chip integration sees no change. Each check was also run on
broken input (``make handoff-cases``, which CI runs on its own build of
the partition, and which last passed at 83e1457): an unmatched port, a
missing output budget, an ideal clock, a 2 ps larger setup margin and an
unknown option were each refused, and so were a LEF view and a pin order
with one pin moved, the LEF view also by the release comparison. Note
that check_setup does not report an output that has only a minimum
delay. The missing budget was refused by its slack, which the
comparison of each port bus catches.

The kit's clock-gate cells carry a condition on their clock arc that
makes the open timer pass no edge through a gate whose test enable is
held at 1. With the kit's Liberty, shift mode therefore leaves every
gated register untimed (2,338 endpoints in the partition). The checks
read a run-time copy of the sequential Liberty without that condition,
and a chip-level timer must do the same, or time shift mode with
``scan_en`` free.

4 Resets
========

The block has two asynchronous, active-low resets, each released
through a two-stage synchronizer on its own clock. Their minimum lengths
and the effect of each alone are listed below (the interface
specification, section 2).

============== ========================= ================================= ===============================
Reset          Minimum                   Clears                            Other domain
============== ========================= ================================= ===============================
``rst_n``      30 ns (29 ``clk``         every partition and top register; ring keeps running and answers
               cycles)                   outputs held at reset values      core commands with ERROR until
                                         until three cycles after release, the core reports ready
                                         ``dmp_`` inputs ignored
``ring_rst_n`` 30 ns (3 ``ring_clk``     stop number, forwarding           core keeps running with its
               cycles)                   registers, a response not yet     registers; a write already taken
                                         sent; ``ring_out_valid`` at 0,    completes
                                         ``ring_in_`` words dropped
============== ========================= ================================= ===============================

The core reset's minimum is three ``ring_clk`` periods, so that the ring
side always sees it through its own synchronizer. Each reset ends for
the logic behind it at the second edge of its clock after the pin rises.
After ``ring_rst_n`` rises, the word sampled at the third ``ring_clk``
edge is the first one taken, and the stop is unnumbered until the next
enumeration (section 5). A command to a core target whose header the
stop samples at the first ``ring_clk`` edge after ``rst_n`` rises is
refused, one sampled at the second edge may be refused, and one sampled
from the third edge on is served (interface specification, section
2.3). The master retries a refused command.

5 Ring-stop numbering
=====================

The block holds one stop of the register ring, and it has no number
after a ring reset. The master numbers the stops by an enumerate
command, a header word alone with the fields below (the interface
specification, section 6.3).

=========== ========= ================================================
Bits        Field     Value
=========== ========= ================================================
[31:30]     OP        10 (enumerate)
[29:26]     STOP      number of the first stop on the ring
[25:22]     TAG       any
[21:0]      --        0
=========== ========= ================================================

Each stop takes the STOP field as its number and forwards the header
with STOP increased by one, modulo 16. An enumerate header with STOP = 0
and TAG = 0 is ``32'h8000_0000``, and it leaves the last stop with STOP
equal to the number of stops. A stop without a number forwards every
other word, so the enumeration must come first after a ring reset. A
ring can hold at most 16 numbered stops. Every word that a stop does not
take passes it in two ``ring_clk`` cycles, and the master must leave at
least two consecutive empty slots in every 16 for responses.

6 Scan
======

Every flop but the synchronizers is a scan flop, and the chains are
inverting, since the kit's scan flop has only an inverted output. The
chains are listed below, with their lengths from the chain lists of the
final layouts of the release 1.7 run.

========= ============ ===================== ================= =============
Chains    Clock        Top ports             Length, base      Length, ECO
========= ============ ===================== ================= =============
0 to 15   ``clk``      ``scan_in[4i+c]``,    1,010, 1,011,     as base
          (partition   ``scan_out[4i+c]``    1,010 and 1,011
          i, chain c)  for partition i       for c = 0 to 3
16 to 18  ``clk``      bits 16 to 18         1,806, 1,806 and  as base
                                             1,807
19        ``ring_clk`` bit 19                170               as base
========= ============ ===================== ================= =============

The chains hold the spare flops (section 12): 34 in each partition,
110 in the top's ``clk`` chains and 2 in chain 19.

Shift mode holds ``scan_en`` at 1, which opens every clock gate, with
both clocks at 10 ns. ``scan_en`` has its own buffer tree. Capture is
timed with the functional constraints. In the release 1.7 run the scan
shift check of ``make checks`` flushed all 20 chains of the base
netlists in 2,063 cycles (SCAN SHIFT PASS, longest chain 1,807), and
the four chains of the partition alone in 1,267 cycles. The ECO
revision's three new registers are spare flops that were links of the
chains in the base, so its chains and their order are the base's, and
the same check flushed every chain of the ECO netlists (SCAN SHIFT
PASS). A chain list that leaves out one of those spare flops is refused
(``make scan-shift-eco-cases``).

7 Power
=======

M8 and M9 of the top carry power only, and are fed from the chip's
bumps. The bump pattern assumed in the top's sign-off is a checkerboard
of 16 um bumps on a 25 um grid, offset 12.5 um from the die's corner,
VDD and VSS alternating, so that each rail's bumps stand 50 um apart
along a row and 35 um apart on the diagonal. Sign-off is given each bump
as the points of its net's straps under the pad, 352 points a net. The
top's grid is listed below.

======= ================ ============ ==========================================
Layer   Width            Pitch        Use
======= ================ ============ ==========================================
M9      1.6 um           25 um        straps fed from the bumps
M8      1.4 um           5 um         straps
M7      0.544 um         5.4 um       straps; 2.7 um over the partitions
M6      0.288 um         5.4 um       top's core straps; the partitions' M6
                                      straps are their supply pins
M5      0.12 um          5.4 um       straps; 2.7 um over the SRAMs, joined to
                                      their M4 rails
======= ================ ============ ==========================================

The currents and the static drop of each level are listed below. The
power comes from the sign-off runs of the base levels in the release
1.7 run, with the sustained workload's activity at the typical corner
(0.70 V), where sign-off judges the drop, and the current is that power
over 0.70 V. The drop limit of 2% is shared between the levels because
their drops add.

================= =============== ============ ============= ======================
Level             Power           Current a    Drop share    Drop measured
                                  rail
================= =============== ============ ============= ======================
Partition         34.34 mW        49.1 mA      0.4%          0.25% VDD (1.72 mV),
                                                             0.25% VSS (1.74 mV)
Top, all          203.43 mW       291 mA       1.6%          1.48% VDD (10.4 mV),
                                                             1.31% VSS (9.20 mV)
================= =============== ============ ============= ======================

Sign-off gives the drop as a share of 0.70 V, the supply of the corner
at which it analyses. The design plan (section 9.1) states the shares of
0.63 V, the slow corner's supply, as 2.5 mV for the partition and 10.1 mV
for the top.
Against those, the top's 10.4 mV on VDD is 1.65% and lies 0.3 mV over
its share, while the two levels together (12.1 mV) stay within the 2%
limit of 12.6 mV.

The SRAMs draw 2 mW each at full access, 48 mW for the 24 of them. The
top's worst drop lies at the centre column of the partitions' pins,
where sign-off charges a partition's whole current. The top's own cells
read at most 3.3 mV on VDD (run record of the top power grid). Current density
was not judged, because the kit's LEF gives no limit.

8 SRAM model
============

The 24 SRAMs are the kit's ``fakeregfile_128x64``. Its Liberty is a
typical view only, read unchanged at every corner, and its layout is an
empty cell in the GDS. The constraints give the SRAM twice the derate
of other cells (0.90 early, 1.10 late) for that reason. The following
figures rest on that model and are estimates:

- every timing figure through an SRAM (its clock-to-output is 218 ps at
  every corner);
- the SRAMs' power (2 mW each) and so the drop figures of section 7;
- DRC and LVS, which take the SRAM as a black box with its LEF pins.

The GDS holds an empty cell named ``fakeregfile_128x64`` at each SRAM,
which chip integration must replace with the real macro.

9 Revisions at the registers
============================

The two revisions differ in when the active mask select follows
CTRL.MASK_SEL and in how long the read side is held in IDLE around a
switch. Their register maps, ports, pin orders and the top are the
same. The differences are listed below (the interface specification,
sections 4.3 and 8).

================================ ================================= ===================================
Item                             Base                              ECO
================================ ================================= ===================================
Write of CTRL.MASK_SEL           the predictor uses the new mask   arms the switch and leaves the
                                 from the third cycle after        active select alone
                                 ``reg_req``; the divider restarts
Active select changes            at the write                      in RUN, at the first multiframe
                                                                   boundary after the overhead reports
                                                                   the calendar switch in its C bit;
                                                                   in IDLE, at once
STATUS.ACTIVE_SEL                follows CTRL.MASK_SEL             changes in the cycle after the
                                                                   boundary (STATUS.MF_NEXT = 1), or
                                                                   two cycles after the switch becomes
                                                                   pending in IDLE
Read side in IDLE                records the next multiframe       held as in the base, and also
                                 start once RATIO_READY is set,    while a switch is pending or being
                                 and is held as by CTRL.RECENTRE   taken
                                 while STATUS.RATE_HOLD is 1
Write of the active copy         no change                         disarms a pending switch
Partition cells                  16,995 placed                     the same 16,995 in the same places;
                                                                   48 spare gates and 3 spare flops
                                                                   wired in, 3 gates retired, 96 nets
                                                                   rerouted (section 12)
================================ ================================= ===================================

Software that writes the mask and then CTRL.MASK_SEL works with both
revisions. With the ECO revision the output changes mask at the block
at which the crunched stream changed calendar, so a resize of the
transport is hitless (the interface specification, section 8.3). After
a restart in IDLE that follows a change of the active select, either
revision starts RUN at 256 positions on the new mask, with an increment
made from a rate word taken after the change. The partition's ECO
figures come from the ECO stage's report (``make eco``) in the release
1.7 run, and its placed cells from the partition's sign-off in that
run.

Both revisions are released in release 1.0, built from commit 4cd4037,
in release 1.1, built from commit 589a962, in release 1.2, built from
commit 202872d, and in release 1.3, built from commit 6f7db04 (the ECO
revision by ``make eco`` from the same commit each time). Releases 1.4
(commit 395549b) and 1.5 (commit 13ef65e) carry release 1.3's base and
ECO views byte for byte. Up to release 1.2 the ECO revision added its
cells to the routed partition, so it needed base masks of its own. From
release 1.3 it is made in metal on the base partition's spares.
Releases 1.6 and 1.7 build both revisions again, the base from the RTL
frozen again and the ECO by ``make eco`` on that base with the patch of
the release. The registers behave the same in releases 1.0 to 1.5. In
release 1.6 the locator of both revisions reads the OMF bit of the
previous frame at the expected position eight positions back, whatever
its SF bit, so a lost SF bit no longer moves multiframe lock to another
frame (the interface specification, section 4.2). In release 1.6 the
ECO revision also takes a pending switch at once in IDLE and holds the
read side there until a rate word has followed the switch (the
interface specification, section 8.1). From release 1.7 the base holds
the read side in IDLE while STATUS.RATE_HOLD is 1 as well, so in both
revisions a restart after a divider restart in IDLE centres on the new
ratio (the interface specification, section 4.3). The releases are
listed below with their sign-off state, from the clean sign-off at each
commit up to release 1.5 and from the six sign-off runs of the release
1.6 and 1.7 runs, which were made in working builds (run records of the
closure, the recovery, the spare cells, the metal-only change and
releases 1.6 and 1.7).

========== ================= ================================== =====================================
Revision   Release           At the registers                   Sign-off
========== ================= ================================== =====================================
base       4cd4037 (1.0),    the A/B calendar mask switch at    signed off at both levels in every
           589a962 (1.1),    the register write; from 1.7 the   release
           202872d (1.2),    read side waits in IDLE for a rate
           6f7db04 (1.3),    word after a divider restart
           release 1.6 and
           1.7 runs
ECO        the same, with    the switch deferred to the         partition signed off; top not signed
           the patches in    multiframe at which the transport  off, its frozen check open as a fault
           ``eco/``          changes calendar (the interface    of the sign-off command
                             specification, section 8); from
                             1.6 a pending switch is taken at
                             once in IDLE, and the read side
                             waits there for a rate word
========== ================= ================================== =====================================

10 Not checked
==============

The following items were not run or not judged for the hand-off:

- The ECO top is not signed off. Sign-off's frozen check refuses a top
  whose database is the base top's byte for byte, so that item stays
  open (``signoff/pending``), and a comparison of the two top GDS files
  (``make compare-top-eco``) stands in for it. It was tried again for
  release 1.3, with version 1.6d, and refused in the same way. In the
  release 1.7 run the check refused the start again, every other check
  of the ECO top passed (29), and ``make compare-top-eco`` found the two
  tops equal outside ``fxr_recon``.
- Sign-off's rtl check rests part of each partition's compare points on
  random runs rather than proof. In the release 1.7 run the recorded
  sign-off of the base partition left 191 of 12,800 compare points on
  20,000 random cycles, and its run of the release bars 105 of 12,800,
  all of them registers (3,925 of 4,030 register points proved, in
  sign-off's count). At the ECO partition both runs left 108 of 12,808
  (3,924 of 4,032 register points proved in the release bars' run). In
  the release bars' runs they lie in the phase generator's multiplier
  (``u_phase.u_multiplier``, 96 at the base and 98 at the ECO
  partition) and in ``u_period`` (9 and 10). The 64 random runs of
  20,000 cycles found no difference at either partition. Which
  registers the proof settles changes from one run to the next, on the
  same netlist as well: release 1.6 had 106 and 197 of 12,800 points at
  the base and 197 of 12,807 at the ECO partition, release 1.3 202 of
  12,779 at the base and 183 of 12,786 at the ECO partition, the
  release 1.2 ECO partition 109 of 12,788, release 1.1 109 of 12,757 at
  the base, and release 1.0 193. Sign-off's equiv check
  proves every register of each final netlist, and every output but the
  scan outputs, equal to the netlist synthesized from the same RTL, with
  ``scan_en`` at 0 as in the rtl check.
- The two partitions' GDS files were not compared layer by layer.
  Sign-off's frozen check compares the ECO partition's final layout
  with the base's: cells, places and fill, and the wiring of V0, V6 to
  V9, M7 to M9 and Pad.
- The top's timing models leave out the timing exceptions with ``-to``
  (the ring crossings), so the models may be tighter than the block.
  The models were not compared with flat timing of the block.
- The hand-off SPEF is the flow's extraction. Sign-off extracts again
  with its own via resistances, and its slack differs by a few ps
  (section 3.2). The two extractions were not compared net by net.
- The stand-alone SDC files were checked in the open timer only, and
  against the project's constraints on the hand-off SPEF, not on
  sign-off's extraction.
- Shift-mode timing needs the clock-gate Liberty change of section 3.3.
- The LEF views' pins were compared with the final DEF, not with the
  GDS, and their obstructions were not checked. The merged GDS of the
  ECO top was not run through DRC or LVS.
- Clock slew is not limited by any SDC, so none is handed over.
- The hand-off checks were not run on broken input in the release 1.7
  run. CI runs them on its own build of the partition (``make
  handoff-cases``), where they last passed at 83e1457, before the RTL
  was frozen again.

11 Closure decisions
====================

The decisions that shaped the hand-off layouts are listed below, each
with the run record in which it was taken.

========================================= ========================================= ===============================
Decision                                  Effect                                    Run record
========================================= ========================================= ===============================
Partition budgets from the top's first    ``dmp_`` 470 ps in, ``out_`` 400 ps out,  port budgets from the top
placement, not from an assumed wire cost  ``reg_`` 400 in and 450 out
Synthesis with 40 ps of extra setup       placed partition from -5.0 to +4.7 ps     synthesis setup margin
margin
SRAM clock buffer one level up the        partition setup from -58.3 to +66.2 ps    partition clock tree
partition's tree                          at the tree
SRAM pins clear of M3 tracks              430 router violations to 0                partition route
Partition M5 straps at 1.35 um            partition drop from 0.92% to 0.25%        partition power grid
M5 obstruction on the top's SRAM pins     2,959 router violations to 0              top clock tree and route
Partition views written one corner a      the fast view keeps its own               top clock tree and route
session                                   clock-to-output, so hold at the top is
                                          not hidden
Top grid strengthened (M7 2.7 um over     top drop from 5.54% to 1.49%              top power grid
the partitions, M8 at 5 um)
EB_DEPTH of 512 blocks                    four macros a partition; 1,024 would      first full flow to placement
                                          need eight
Latency trim and integral clamped to      the trim holds the latency band at low    reference comparison
2^-8 emits a cycle                        slot counts
One-cycle update kept as first written    routed timing met without restructuring   reference comparison
Bench round with the spacing run and      top mutants from 25 to 27 of 30 (bar      mutants of the base bench
stricter checks, no design change         26), base top signed off
ECO as a script on the routed partition,  18 cells added, none moved, clock tree    partition ECO
new flops on existing leaves and chain 1  unchanged, ECO netlist proved equal
(releases 1.0 to 1.2)
ECO top kept as the base top's database   top frozen item open as a sign-off tool   one clean sign-off of the block
                                          limit, GDS comparison stands in
Hold repaired once at global route, on    block hold cells from 13,126 to 5,269     recovery for release 1.1
the failing ends, macros clocked early
Spare groups on a 21.2 um lattice over    17 groups a partition, 56 at the top      spare cells, release 1.2
the rows near registers                   (57 on the release 1.6 layouts), every
                                          register within 14.0 um
SRAM feed moved down while more than      partition skew from 99.6 to 78.8 ps in    spare cells, release 1.2
75 ps ahead of the latest register        the flow, flat 69.4 ps
24 ps more hold at repair on the top      flat hold -2.9 ps on ``scan_in[17]``,     spare cells, release 1.2
chains' scan inputs                       met with 24 ps
Top pins placed from release 1.1's pin    pin positions and order of release 1.1    spare cells, release 1.2
order                                     kept, 1,282 signal pins
Top hold repaired with 10 ps in hand      flat hold from +2.3 to +2.9 ps            spare cells, release 1.2
ECO in metal on the base's spares, cones  cells added from 18 to 0, base layers      metal-only ECO, release 1.3
mapped onto the spare masters, other      kept, 38 nets rewired (39 counted by
nets held as special wiring               sign-off); changed registers 586.0 ps
(release 1.3)                             setup at SS, 36.7 ps hold at FF in the
                                          flow
Latency target held at 256 positions at   every locked bench run passes at 1,024    deep-buffer bursts
both depths (derivative)                  blocks, bursts of 760 more blocks ridden
M5 keep-out over the deep partition's     809 router violations to 0                deep-buffer derivative
macro pin edges
Deep top grid: M7 every 1.8 um centred    deep top drop from 2.96% to 1.44%         deep-buffer derivative
on each partition, M8 2 um, two M9
straps of each net under each pad
Deep top hold repaired with 16 ps in      hold at FF from -0.76 to +6.2 ps at       deep-buffer derivative
hand                                      sign-off, 1,899 more hold cells
Deep partition margins of 0.54 um north   die area 11,507 to 10,970 um2 and 76,982  deep-buffer derivative
and south, core edge on a whole step,     to 73,005 um2, both within their goals
10.26 um channels at the deep top
Partition cores kept as released          outlines, pins and SRAM places of the     mends after layout, release 1.6
through the locator's netlist change      earlier releases kept; 811 router
(release 1.6)                             violations with the outline taken from
                                          the new netlist, 0 with the kept core
Base partition hold repaired with 8 ps    block hold and delay cells from 6,548 to  mends after layout, release 1.6
in hand, base top with 9 (release 1.6)    6,278 (goal 6,500), flat skew 77.4 ps;
                                          7 ps in the partition gave 103.8 ps
ECO holds the read side in IDLE through   ECO cones from 147 to 48 gates, with 3    mends after layout, release 1.6
the RECENTRE pulse register, not inside   spare flops in 9 groups; changed
``fxr_centre`` (release 1.6)              registers 312.6 ps setup at SS, 37.9 ps
                                          hold at FF in the flow
Deep partition's inputs but the clock     hold at FF at sign-off from -6.2 ps on    run record of release 1.7
taken 10 ps earlier for the hold repair   ``scan_in[3]`` (121 ends below zero) to
(release 1.7)                             +4.8 ps, with 24,659 placed cells; the
                                          demapper and scan inputs alone left
                                          -0.4 ps on ``reg_wdata[18]``
========================================= ========================================= ===============================

12 Spare cells
==============

Both levels carry groups of spare cells for a later change made in metal
alone (the design plan, section 7.3). Every group holds the same 19
cells, listed below, and the ECO revision has the base's groups in the
same places.

=================== ======= ==========================================
Cell                Count   Connection
=================== ======= ==========================================
``TIELOx1``         1       drives every gate input and flop D of the
                            group (net ``spare_NN_low``)
``INVx1``           4       inputs tied low, output open
``BUFx2``           1       inputs tied low, output open
``NAND2x1``         2       inputs tied low, output open
``NOR2x1``          2       inputs tied low, output open
``AOI21x1``         1       inputs tied low, output open
``OAI21x1``         1       inputs tied low, output open
``AO22x1``          2       inputs tied low, output open
``XNOR2x1``         1       inputs tied low, output open
``HB1xp67``         1       input tied low, output open (a hold delay)
``SDFHx1``          2       D tied low, CLK on the clock tree, SE on
                            ``scan_en``, SI and QN in a scan chain
``TIEHIx1``         1       output open
=================== ======= ==========================================

Cells are named ``spare_NN_CELL_K``, group ``NN`` from 00. Gates, tie
cells and tie nets are dont_touch, and every spare cell is placed fixed.
The counts by level on the layouts of the release 1.7 run are listed
below. The top's group 55 stands beside the ring stop and its flops are
on ``ring_clk``, while every other group's flops are on ``clk``.

========================= ============ ============ =============
Item                      Partition    Top          Whole block
========================= ============ ============ =============
Groups                    17           56           124
Spare cells               323          1,064        2,356
Spare flops               34           112          248
Largest distance from a   13.4 um      14.4 um      20 um bound
register to a group
========================= ============ ============ =============

The groups sit on a lattice over the rows that hold logic, as drawn
below for each level (red squares with the 20 um circle of the distance
goal, registers in blue, macros in grey, from ``make images`` on the
layouts of the release 1.7 run). In the partition they lie west and
east of the macros, along the south rows and in the middle of the
channel between the macro pairs. At the top they lie in the east column
and in the channels near their registers. The west margin, which holds
only input buffers and the clock trunk, has none.

.. image:: images/spares_fxr_recon.svg
   :alt: spare groups of the partition

.. image:: images/spares_fxr_top.svg
   :alt: spare groups of the top

The spare flops are sinks of the functional tree, balanced with the
other registers, and cells of the scan chains, stitched by location.
They make the chains longer than in release 1.1, as listed in section
6. A change that uses a spare flop moves its D from the tie cell to new
logic and adds loads to its QN, which stays in its chain. Neither the
clock tree nor a chain needs an edit for a ``clk`` register, nor for a
``ring_clk`` register in group 55.

A metal-only change keeps every cell, tap, tie and filler in place and
changes only routing. The cells' own layers, up to their Metal1 pins,
are part of the cells. The partition routes signals on M2 to M6, with
Metal1 for pin access, and its M6 also carries the supply straps that
are its supply pins. The top routes on M2 to M7, and its M8 and M9 carry
only power. Within those layers a change can use the kit's tracks: a
36 nm pitch on M1 to M3, 48 nm on M4 and M5 and 64 nm on M6 and M7.
The spare cells' pins are Metal1 shapes on the cells' 54 nm site grid,
reached from M2 by V1, as for every other cell.

The ECO revision is such a change (the design plan, section 12). In the
release 1.7 run it keeps every cell and every wire of the other nets,
and reroutes 96 nets on M2 to M6 with new V1 landings on M1. Sign-off
counts 99 rerouted nets, three more than the stage, because the output
nets of the three retired gates are deleted with their wiring.

12.1 Spares used by the ECO revision
------------------------------------

The change takes 48 spare gates and 3 spare flops of nine partition
groups, listed below from the ECO stage's report (``eco.rpt``) of the
release 1.7 run. The same spares are used in each of the four
partitions, since they are copies of one layout.

========== =================================================== ==============================
Group      Gates                                               Flops (register)
========== =================================================== ==============================
01         ``invx1_1``, ``invx1_3``, ``nor2x1_1``,             none
           ``aoi21x1_0``, ``ao22x1_0``
02         ``invx1_0``, ``invx1_1``, ``invx1_2``, ``invx1_3``, ``sdfhx1_1`` (``report_c``)
           ``nand2x1_0``, ``nand2x1_1``, ``nor2x1_0``,
           ``nor2x1_1``, ``aoi21x1_0``, ``oai21x1_0``,
           ``ao22x1_0``, ``ao22x1_1``
03         ``invx1_0``, ``invx1_1``, ``invx1_2``, ``invx1_3``, ``sdfhx1_0`` (``report``),
           ``nand2x1_0``, ``nor2x1_0``, ``nor2x1_1``,          ``sdfhx1_1`` (``pending``)
           ``aoi21x1_0``
04         ``invx1_0``, ``nand2x1_0``, ``nand2x1_1``,          none
           ``nor2x1_0``, ``nor2x1_1``
05         ``nand2x1_0``, ``nand2x1_1``, ``nor2x1_0``          none
08         ``invx1_3``, ``nor2x1_0``, ``nor2x1_1``,            none
           ``aoi21x1_0``
09         ``invx1_3``, ``nand2x1_0``, ``nand2x1_1``,          none
           ``nor2x1_0``, ``nor2x1_1``, ``aoi21x1_0``,
           ``ao22x1_1``
13         ``nor2x1_0``, ``nor2x1_1``                          none
14         ``nand2x1_1``, ``nor2x1_0``                         none
========== =================================================== ==============================

Cell names are ``spare_NN_`` followed by the name in the table. The
registers ``active_sel`` and ``select_changed`` of ``u_mask_select`` and
the RECENTRE pulse register ``u_regs.recentre`` keep their base flops,
whose D nets the change rewires. The base gates ``_25701_`` (AO32),
``_25707_`` (AO32) and ``_25706_`` (INVx1), which the change leaves
without a load, stay in place with their outputs open and their inputs
on the tie-low net of group 01 (``_25701_``) or group 02 (the other
two). The top's groups are not used.

The drawing below is of the release 1.7 change (``make images``, from
the ECO layout of the release 1.7 run). It shows the 51 spares used in
red, the three kept registers in blue, the three retired gates in
black, free spares in pink, macros in grey, and the 96 rerouted nets by
layer. The view covers x from 17 to 119 um and y up to 51 um of the
partition's 134 by 56 um.

.. image:: images/eco_fxr_recon.svg
   :alt: spares used by the ECO revision and its rewired nets

12.2 Spares left for a later change
-----------------------------------

The free spares of each level after the change are listed below
(``make spare-inventory`` on the layouts of the release 1.7 run). A
spare counts as free while its output is open, and a spare flop while
its D is on its group's tie net. The top's spares are the same in both
revisions.

=============== ============ ============ ============ ==================
Master          Partition,   Partition,   Top          Partition, ECO,
                base         ECO                       within 20 um of
                                                       ``active_sel``
=============== ============ ============ ============ ==================
``INVx1``       68           55           224          2 of 8
``BUFx2``       17           17           56           2 of 2
``NAND2x1``     34           24           112          2 of 4
``NOR2x1``      34           19           112          1 of 4
``AOI21x1``     17           12           56           0 of 2
``OAI21x1``     17           16           56           1 of 2
``AO22x1``      34           30           112          1 of 4
``XNOR2x1``     17           17           56           2 of 2
``HB1xp67``     17           17           56           2 of 2
``SDFHx1``      34           31           112          3 of 4
In all          289          238          952          16 of 34
=============== ============ ============ ============ ==================

Counted over the block, the ECO revision leaves 4 x 238 + 952 = 1,904
free spares, against 2,108 in the base. Within 20 um of ``active_sel``
lie groups 01 and 02, and a later change near the mask select finds one
NOR2 and no AOI21 there, so it draws on groups farther out. The ECO
stage starts from the base database. A second change on top of this one
starts from the ECO database instead, where the binding script counts
the spares that this change took as used, from their connections.
Whether a change is made on spares or with new cells follows the design
plan, section 12.7.

13 Deep-buffer derivative
=========================

The deep-buffer derivative serves line cards whose demapper bursts are
longer than the base's elastic buffer can absorb. Each partition's
buffer holds 1,024 blocks in eight ``fakeregfile_128x64`` macros, four
in each bank, where the base holds 512 blocks in four. Its function is
the base revision's, with the mask switch at the register write, and
the ECO revision's deferred switch is not applied to it. Clocks, modes,
ports, registers, port budgets and resets are the base's (sections 2 to
5). Both levels are built from the same RTL with the buffer depth set at
synthesis (``make layout-deep abstract-fxr_recon_deep``), and
``make handoff`` writes their views into ``build/handoff/deep/``.

13.1 Cell names and files
-------------------------

The derivative keeps the cell and module names ``fxr_recon`` and
``fxr_top``, because the testbench instantiates ``fxr_top`` and sign-off
binds the partition by its module name. Its views are told apart from
the base's by their file names and by the release that carries them, and
no view is renamed after sign-off. A chip library must therefore hold
either the base or the derivative, never both. The two define cells of
the same names with different outlines, which a GDS merge or a netlist
read cannot tell apart. The deep top's GDS holds the deep
partition's layout under the cell name ``fxr_recon``.

The files of the derivative are listed below against the base's
(``CORNER`` is SS, TT or FF, and ``MODE`` is func or shift). Their
contents are those of section 1.1.

================================== ============================= ==============================
Derivative                         Base                          Name inside
================================== ============================= ==============================
``fxr_recon_deep.gds``             ``fxr_recon.gds``             top cell ``fxr_recon``
``fxr_recon_deep.lef``             ``fxr_recon.lef``             macro ``fxr_recon``
``fxr_recon_deep.CORNER.lib``      ``fxr_recon.CORNER.lib``      cell ``fxr_recon``, library
                                                                 ``fxr_recon_CORNER``
``fxr_recon_deep.v``               ``fxr_recon.v``               module ``fxr_recon``
``fxr_recon_deep.CORNER.spef``     ``fxr_recon.CORNER.spef``     design ``fxr_recon``
``fxr_recon_deep.MODE.CORNER.sdc`` ``fxr_recon.MODE.CORNER.sdc`` ports and pins of ``fxr_recon``
``fxr_recon_deep.pins.txt``        ``fxr_recon.pins.txt``        pin order of ``fxr_recon``
``fxr_top_deep.*``                 ``fxr_top.*``                 the same for ``fxr_top``
================================== ============================= ==============================

The partition's files are in ``deep/fxr_recon_deep/`` and the top's in
``deep/fxr_top_deep/``. The folder ``deep/`` also holds ``checks.txt``,
``pin_order.txt`` and ``MANIFEST.sha256``, as the other revisions' do.

13.2 Outlines, macros and pins
------------------------------

The outlines and macro counts are listed below, from the final DEF of
each level.

=========================== ====================== ======================
Item                        Base                   Derivative
=========================== ====================== ======================
Partition outline           134.028 x 56.160 um    167.886 x 65.340 um
Partition area              7,527 um2              10,970 um2
Top outline                 205.200 x 272.160 um   237.600 x 307.260 um
Top area                    55,847 um2             73,005 um2
Macros in each partition    4                      8
Deskew macros in the top    8                      8
Macros in the block         24                     40
=========================== ====================== ======================

The top's 1,282 signal pins keep the base's edges (636 west, 113 south,
533 east), layers and order along each edge. On the other die each pin
stands at the same fraction of its edge's length as in the base, moved
to the nearest track of its layer, so every signal pin has a new
position. Some of them are listed below, as the distance along the edge
from the southwest corner. ``fxr_top_deep.pins.txt`` gives every pin.

=================== ======= ============ ============
Pin                 Edge    Base         Derivative
=================== ======= ============ ============
``clk``             south   8.220 um     9.516 um
``scan_in[0]``      south   49.932 um    57.804 um
``rst_n``           south   102.540 um   118.716 um
``ring_clk``        south   139.116 um   161.100 um
``dmp_block[0]``    west    45.132 um    50.940 um
``dmx_block[0]``    east    24.300 um    27.420 um
``dmx_aligned``     east    99.564 um    112.428 um
=================== ======= ============ ============

The partition's pins keep the base's edges and layers, with the clock
pin at mid-width of the south edge (83.964 um). Their order along an
edge is not the base's, because the pin placer orders each edge by the
partition's own placement. In the release 1.7 run 283 of its 384 pins
(with the supplies) take another place in their edge's order. The
partition is placed only inside the top, so its pin order does not
reach the chip.

13.3 Clock arrival
------------------

The mean arrivals of both clocks at the top's registers are listed
below, from the timing sessions of ``make handoff`` on each revision in
the release 1.7 run (``work/REVISION/LEVEL/arrivals.func.CORNER.txt``).
The port budgets count from these arrivals (section 3.1), so the
demapper's and the demux's registers should see ``clk`` about 440 ps
after the chip's clock point at SS (257 ps at FF) when they border the
derivative, 104 ps later than when they border the base.

=================== ========= ========= =========
Mean arrival        SS        TT        FF
=================== ========= ========= =========
``clk``, base       335.8 ps  251.4 ps  203.7 ps
``clk``, deep       440.2 ps  323.9 ps  257.3 ps
``ring_clk``, base  94.9 ps   70.5 ps   56.3 ps
``ring_clk``, deep  90.9 ps   66.9 ps   53.5 ps
=================== ========= ========= =========

The flat timing of ``make checks`` on the derivative's layouts reads
485.9 ps of insertion to the latest register at SS (284.7 ps at FF),
within the limit of 600 ps, and 84.0 ps of skew (50.1 ps at FF). The
top's tree reaches the deep partitions' clock pins 251.3 ps after its
own ``clk`` pin at SS, against 177.8 ps in the base.

13.4 Power and drop
-------------------

The power and the static drop of each level are listed below, from the
sign-off of both levels in the release 1.7 run. As in section 7,
sign-off takes the sustained workload's activity at the typical corner (0.70 V)
and charges each macro the kit model's clock-pin energy and 2 mW of
access, so the figures are estimates (section 8). The current is the
power over 0.70 V.

================= =============== ============ ============= ======================
Level             Power           Current a    Drop share    Drop measured
                                  rail
================= =============== ============ ============= ======================
Partition         64.04 mW        91.5 mA      0.4%          0.25% VDD (1.72 mV),
                                                             0.25% VSS (1.74 mV)
Top, all          322.52 mW       461 mA       1.6%          1.44% VDD (10.1 mV),
                                                             1.47% VSS (10.3 mV)
================= =============== ============ ============= ======================

The partition's eight macros take 57.45 mW, about 7.2 mW each. The top
counts each partition at its own run's 64.04 mW, its eight deskew macros
at 57.54 mW and its own cells at 8.83 mW. The two levels together read
12.0 mV on VSS, within the 2% limit of 14.0 mV at 0.70 V. The deep
top's grid differs from the base top's over the partitions and on M8
and M9 (design plan, section 13.7): the chip's bumps stand on the same
25 um checkerboard, and each 16 um pad covers two M9 straps of its net.

13.5 Buffer headroom
--------------------

The latency target stays at 256 output positions, as in the base, so the
target fill at k = 20 is 256 blocks at both depths and all the added
depth is burst headroom. The limits are those of the interface
specification, section 4.3, with EB_DEPTH at 1,024. The headroom at
k = 20 is listed below.

=================================== ============ ============
Item                                Base         Derivative
=================================== ============ ============
Buffer depth                        512 blocks   1,024 blocks
Target fill at k = 20               256 blocks   256 blocks
High limit (EB_DEPTH - 8)           504 blocks   1,016 blocks
Low limit                           8 blocks     8 blocks
Burst headroom (high limit less     248 blocks   760 blocks
target fill)
Pause headroom (target fill less    248 blocks   248 blocks
low limit)
=================================== ============ ============

A demapper pause is therefore absorbed as by the base, and a burst of
up to about 760 blocks above the steady fill is absorbed where the base
breaches at 248. ``make burst-headroom`` measured the longest burst and
pause that each depth rides through at k = 20, 10 and 1 on the buffer
run's calendars. At k = 20 a burst of 768.7 blocks (2,312 cycles) held
at 1,024 against 250.7 blocks (758 cycles) at 512, and a pause of 246.7
blocks (148 cycles) held at both. Every measured length lies within 6
cycles of the derivation (run record of the deep-buffer bursts).

13.6 Hand-off checks
--------------------

``make handoff`` runs the checks of section 3.3 on the derivative's
views, on the same layouts as the sign-off runs of section 13.4, and
compares its pin orders with the base's. The top's must keep the base's
edges and order, with the positions free. The partition's must keep the
base's edges. The results of the release 1.7 run are listed below.

=================== ============ ============ ================ ==========================
Level               func, gap    shift, gap   LEF pins         Pin order against the base
=================== ============ ============ ================ ==========================
``fxr_recon_deep``  0.00 ps      0.00 ps      382 equal        edges equal, 283 of 384
                                                               pins in another order
``fxr_top_deep``    0.00 ps      0.00 ps      1,282 equal      order by edge equal, 1,282
                                                               pins moved
=================== ============ ============ ================ ==========================

Every stand-alone SDC file read without a warning, and check_setup
reported nothing in any session. On the hand-off netlist and SPEF the
top's worst setup slack is +166.8 ps at SS and its worst hold slack
+0.6 ps at FF, at a scan input. Sign-off reads +184.2 ps and +1.5 ps on
its own extraction (section 13.7). In releases before 1.6 the order and
edge comparisons each refused a broken pin order in ``make
handoff-cases`` (two pins swapped on one edge, one pin moved to another
edge), which was not run again in the release 1.6 and 1.7 runs.

13.7 Not checked
----------------

The following items were not run or not met for the derivative:

- The own flat timing check passes on the derivative in the release 1.7
  run, with +50.5 ps of setup at SS and +1.7 ps of hold at FF. Its worst
  setup paths run inside a partition's multiplier, from
  ``u_phase.u_multiplier.part_3[0]`` to
  ``u_phase.u_multiplier.sum_high[35]``. The paths from
  ``u_phase.feed_forward[4]`` to ``u_phase.increment``, on which release
  1.5 read -14.1 ps, are not among the worst paths that the session
  lists. The router's timer added a delay for inputs that switch
  together on their full adders in the flat session alone (run record
  of the derivative's layout, section 6). That delay was not probed
  again on the new layouts, so whether it still applies is not known.
- The deep top meets hold by +1.5 ps at sign-off, from ``scan_in[19]``
  to the scan input of ``u_ring_stop.u_ring_side.in_data[23]`` at FF,
  and the flat timing finds its worst hold end there too (+1.7 ps).
  Release 1.6 read +7.0 ps at sign-off. The top's repair was not
  changed to widen that margin.
- The block's standard-cell power (35.19 mW) and hold and delay cells
  (10,262) miss the base's goals, as listed in ``signoff/pending``.
- The partition's pins do not keep the base's order along each edge
  (section 13.2).
- CI runs no level of the derivative, so the early sign-off run is not
  made on them at each landing.
- The items of section 10 that concern the base's views (timing models
  against flat timing, SPEF against sign-off's extraction, LEF
  obstructions, the clock-gate Liberty change for shift mode) hold for
  the derivative as well.

13.8 Changes from release 1.6
-----------------------------

Release 1.7 changes the block in the following ways (run record of
release 1.7):

- The read side of every revision is held in IDLE, as by CTRL.RECENTRE,
  while STATUS.RATE_HOLD is 1 (the interface specification, section
  4.3). A divider restart in IDLE (a CTRL.MASK_SEL write in the base, or
  a write of SPACING, MASK_A or MASK_B) therefore leaves no recorded
  multiframe start behind, and the restart centres on the new ratio.
  The RTL was frozen again at 7d959f0, and every level of the base, ECO
  and deep revisions was laid out again. Both partitions keep their
  cores and both tops their outlines and pins, so the outlines stay as
  in release 1.6.
- The ECO patch now adds only its own terms (a switch due or being
  taken) to the base's hold of the RECENTRE pulse register. It is mapped
  onto the spares of the new base partition (section 12.1).
- The deep partition's hold repair takes every input but the clock
  10 ps earlier, because at the base's 8 ps its input ends missed hold at
  sign-off (section 11).
- The partition's pins keep their edges, but 375 of its 382 signal pins
  moved, and 368 of its 384 pins take another place in their edge's
  order (section 3.3). The top's pins are unchanged.
- The top's placement leaves two rows uncovered by the spare lattice, so
  the top takes 56 spare groups, against 57 in release 1.6 (section 12).

Sections 2 to 13 give the figures of the new layouts, and those that
change most are listed below.

=================================== ================== ==================
Item                                Release 1.6        Release 1.7
=================================== ================== ==================
Base flat insertion at SS           362.5 ps           379.0 ps
Base flat skew at SS                77.4 ps            83.7 ps
Base ``clk`` mean arrival at SS     332.1 ps           335.8 ps
Base partition placed cells         17,353             16,995
Base block placed cells             93,193             91,491
Block hold and delay cells          6,278              5,158
Top spare groups                    57                 56
Partition pins moved against the    378 of 382         375 of 382
previous release
Partition pins in another order     none               368 of 384
along their edge
Partition power, base               34.37 mW           34.34 mW
Top power, all                      203.34 mW          203.43 mW
Block standard-cell power           30.82 mW           30.92 mW
ECO gates retired                   2                  3
ECO nets rerouted by the stage      95                 96
Deep partition hold at sign-off     +0.3 ps            +4.8 ps
Deep hold and delay cells           9,704              10,262
Deep standard-cell power            34.95 mW           35.19 mW
Deep flat timing, setup at SS       +7.0 ps            +50.5 ps
Deep top setup at SS, hand-off      +185.7 ps          +166.8 ps
Deep ``clk`` mean arrival at SS     348.0 ps           440.2 ps
=================================== ================== ==================
