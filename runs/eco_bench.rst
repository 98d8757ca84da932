.. ----------------------------------------------------------------------
.. eco_bench.rst    Testbench runs on the ECO revision's sources
.. ----------------------------------------------------------------------

=========================================
Run record: ECO revision testbench
=========================================

1 Sources
=========

The ECO revision defers the A/B mask switch to the multiframe at which
the transport changes calendar (interface specification, section 8).
``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``sim/`` and
``tests/models/`` to ``build/eco/src`` and applies the three patches of
``eco/`` there, without fuzz. ``rtl.patch`` changes ``fxr_mask_select``
and its instance, ``model.patch`` adds the deferred rule to the
reconstruction model, and ``tb.patch`` adds ``tb/fxr_tb_eco.svh`` with
eight runs and includes it in the testbench. The design files
``designs/fxr_recon_eco.json`` and ``designs/fxr_top_eco.json`` point at
the copy.

Since fbc46bb the ECO takes a pending switch in IDLE as soon as the read
side is held there, and holds the read side in IDLE until the divider
has finished for the new mask and a rate word has followed the switch
(section 8.1 of the interface specification). In RUN the switch is
still taken at MF_NEXT. Section 4 gives the runs of that rule and the
checks that changed with it.

The runs added for the ECO revision are listed below.

============ ==================================================================
Run          Content
============ ==================================================================
resize       all four instances resize at a multiframe start and back (20 to
             10, 10 to 20, 1 to 12 and 18 to 1 slots). C bit, crunched slots
             and pacing change at the multiframe start, the rate word 220
             cycles later. Select written a multiframe ahead. Throughput
             measured over 20,000 cycles that hold the second resize. In the
             first resize instance 1 takes its rate word between the
             calendar change and the switch instead. Last, the transport of
             instance 0 resizes to 10 slots and back with nothing armed.
eco_cases    every case of the table in section 8.4, with A and B at 18 slots
             each so that an output that keeps the old mask stays predictable.
             Twelve select writes land within a few cycles of a multiframe
             start, and two disarms land near a boundary. A breach and a
             misplaced overhead block fall between a report and its boundary,
             and a relock reports the switch in IDLE.
masks        the base run with each select write followed by a resize, so
             that the switch is taken at the multiframe start
restart      a transport that switches to the armed copy and back one
             multiframe later, with a RECENTRE (instance 2), a breach
             (instance 0), a misplaced overhead block (instance 3) and a
             loss of multiframe lock (instance 1) between the report and
             its boundary. A and B at 18 slots each, as in eco_cases.
empty        a resize from k = 0 to 18 slots at n = 1, at the fill of the
             empty calendar (about 12 blocks, instance 0), after a burst to
             228 blocks (instance 1) and after one to 296 (instance 2).
             Calendar B's rate word follows once STATUS.ACTIVE_SEL reads 1.
start_late   every stream on calendar B from its first block and
             CTRL.MASK_SEL at B from configuration, at n = 2 with mask
             pairs of 20 and 11, 13 and 1, 2 and 16, 1 and 20 slots. The
             demapper sends no rate word until STATUS.ACTIVE_SEL reads 1.
             RUN must begin on B within 256 +/- 40 positions and hold that
             band from 20,000 cycles after its start.
start_rate   as start_late, with B's rate word from the start, every 800 to
             4,000 cycles
restart_b    the masks of start_late, locked on A with B armed. Instance 1
             loses frame lock and relocks on B, instances 0 and 3 recentre
             and instance 2 meets a misplaced overhead block between the
             report and its boundary. Instance 3 writes A back in IDLE after
             the switch. Every read side must restart on B with the bands
             of start_late.
============ ==================================================================

A select write in ``eco_cases`` also sets CTRL.INJECT_PARITY. The block
that turns into an error block is the first one sent in a cycle at or
after ``reg_req``, so the demapper-side log bounds the landing cycle,
mostly to the exact cycle. The run issues the write at the first ring
edge that lands at or after its aim and holds the stream back by the
excess.

The rate word that ``resize`` sends between the calendar change and the
switch carries the old calendar's rate plus 1,024 (about 280 ppm), so
that RATE tells it from the word before. It is sent 40 cycles after the
first block of the new calendar, about 110 cycles ahead of the switch at
the output. Multiplied by the old ratio, as section 8.3 gives, it leaves
the increment where it was, and the increment stays held from the switch
because no word has been received since. The run reads STATUS after the
switch (RATE_HOLD and RATIO_READY set), compares LATENCY with its value
before the resize within 10 positions, then sends the new word and
counts the blocks of 3,000 cycles against the bound of section 4.5. The
same word multiplied by the new ratio (1 instead of 21/11) would clamp
the increment to zero, one output position a cycle.

With nothing armed, the output of instance 0 keeps mask A of 20 slots
while its stream has 10, so the overhead position after the first round
takes a data block (section 4.4). The run expects the group to fall, one
count in MISPLACE and none in LOCK_LOSS, FRAME_LOCK, MF_LOCK and RX_C
set, CTRL.MASK_SEL and ACTIVE_SEL at 0, and the model's output up to
the misplaced block. One multiframe later the transport returns to
calendar A with its rate word at once, and the group must align again
with the instance locked, centred and TX_C at 0. The run checks nothing
that the specification leaves open, such as the REALIGN count or the
cycle at which ``out_locked`` falls.

In ``eco_cases`` the transports of instances 0 and 3 switch at their
next multiframe start, which reports the armed switch. The demapper of
instance 0 sends two blocks a cycle from about 840 blocks before that
start, so its fill (232 blocks at 18 slots) passes the high limit some
130 cycles after the report and 160 cycles ahead of the boundary. Its
pacer keeps its credit, so the demapper idles after the burst and the
stream returns to its skew. The overhead block at index 250 of the
multiframe before the start of instance 3 has its O code spoiled, and
the output reaches it about 80 cycles after the report. Neither
demapper sends a rate word from before the burst. The run expects one
count in BREACH and one in MISPLACE. About 300 cycles after each return
to IDLE it expects the new copy in STATUS.ACTIVE_SEL, OUT_LOCKED at 0
and RATE_HOLD at 1. The demapper then sends its rate word, and the read
side must restart on the new mask at the next start, one multiframe
after the report.

The top captures the first multiframe start written after all four
partitions are locked, which is the one after a restart. The demux
stream therefore never shows the restart multiframe, and a switch taken
there looks the same as one taken a multiframe later. The run reads
STATUS.ACTIVE_SEL 30 overhead periods into the restart multiframe
instead, for these two instances, for the RECENTRE case and for the loss
of lock while armed. Without that read the whole run passed with a
pending switch cleared in IDLE (case ``pending_idle``). The RECENTRE
case also reads the new copy in STATUS.ACTIVE_SEL just after the write,
in IDLE.

In the loss of lock the demapper of instance 1 sends no rate word from
before the spoiled blocks. The first multiframe start after them
synchronizes the overhead index, and the next one restores multiframe
lock and reports the switch, which is taken in IDLE. The run reads
STATUS 30 overhead periods after the first start and after each of the
three starts that follow. After the first it expects MF_LOCK and
OUT_LOCKED at 0 with the old select. After the second and the third it
expects MF_LOCK, the armed select and RATE_HOLD, with OUT_LOCKED still
at 0, because no rate word has come. The run then sends the rate word,
and after the fourth start it expects RUN on the armed select.

In ``restart`` each transport switches back to the active copy at the
multiframe start where its read side restarts, so the restart block
names the active copy. After a RECENTRE, a breach or a misplaced block
the switch is taken in IDLE at once. The run reads the armed copy in
STATUS.ACTIVE_SEL there, with OUT_LOCKED at 0, and after the breach and
the misplace also RATE_HOLD at 1, because those two demappers hold their
rate word until that read. The read side then restarts on the armed
copy, whatever the C bit of the restart block, and the output runs on
the armed copy while the transport runs on the other. Both
copies keep 18 slots, so the overhead stays at its positions and no
breach or misplace follows. The run then writes the transport's copy,
which arms a switch back that the next report takes. After a loss of
multiframe lock the pending switch is gone, the restart block does not
report, and the output stays on the active copy with the switch still
armed. One multiframe later the transport switches to the armed copy
again and the output follows without a fall of ``dmx_aligned``.

In ``empty`` the buffer of an empty calendar holds only overhead blocks,
so 256 blocks are one multiframe. Instances 1 and 2 reach their fill
with a burst of early blocks, and their pacers keep the burst's lead
after the change of calendar. Below 256 blocks the run expects the
switch at the start that reported it, with no count in LOCK_LOSS,
BREACH, PARITY or MISPLACE, no fall of ``dmx_aligned`` and no count in
REALIGN. Above 256 blocks the model is told that the switch falls due at
the start one multiframe earlier, still buffered at the report. The run
expects the output to match the model up to the fall of the group, one
count in BREACH and none in MISPLACE or LOCK_LOSS, and the instance
locked on calendar B after the realignment. The demapper holds calendar
B's rate word from the write of CTRL.MASK_SEL. The run polls STATUS and
sends the word once ACTIVE_SEL reads 1, as section 8.3 asks. Above 256
blocks that is after the fall, in IDLE, where the run also expects
RATE_HOLD at 1.

2 Fault in the first RTL patch
==============================

The first ``rtl.patch`` (16d50e2) registered the report as the
multiframe-start mark ANDed with the C bit compared against
CTRL.MASK_SEL, and the pending flop used the armed state one cycle
later. A write whose ``reg_req`` fell two cycles after an old-calendar
multiframe start was on ``dmp_block`` saw the report compared against
the old select and the armed term against the new one. The switch then
became pending on the old calendar and was taken one multiframe early.
The same skew moved the last write that takes a report from
``reg_req`` = p + 2 to p + 1.

The fix (aef80c0) registers the mark and the C bit apart
(``report``, ``report_c``) and compares the C bit with the select in the
same cycle as the armed term. The partition gains one flop, three in
all. The first patch under the committed ``eco_cases`` run fails as
shown below (test case ``report_before_arm.eco_cases``). Attempt 6 landed
in the cycle of an old start's report, and instance 2 switched one
multiframe early::

   attempt 5: instance 1 landed 1 to 1 after the start, switch taken there
   MISMATCH  66866.449 ns  demux instance 2 lane 0: position 17 after 86033
             matched: error block, expected data at 107537 (instance 2)
   MISMATCH  93274.467 ns  write next to an old start: instance 2 made 2
             switches, expected 3
   attempt 6: instance 2 landed 2 to 2 after an old start

The outcome by landing cycle, before and after the fix, is given below,
with r the cycle of ``reg_req`` and p the cycle in which the multiframe
start is on ``dmp_block``.

====================================== ======================= =====================
Landing                                First patch             Fixed patch
====================================== ======================= =====================
r = p + 2, start of the old calendar   switch pending, taken   no effect
                                       one multiframe early
r = p + 2, start of the new calendar   switch one multiframe   switch at this start
                                       late
r <= p + 1 or r >= p + 3               as the fixed patch      section 8.2
====================================== ======================= =====================

3 Restart rule of the model
===========================

The model took a pending switch at a restart of the read side only when
the restart block's C bit named the armed copy. Section 8.4 of the
interface specification and the RTL take it whatever that bit is. In the
RTL the pending flop is cleared only by the take, a disarming write, a
loss of multiframe lock and a core reset, and the take needs only the
armed state, the pending flop and MF_NEXT. A RECENTRE, a breach or a
misplaced block reach none of these terms. The two rules give the same
output for every transport that still names the armed copy at the
restart, which is every case that ``eco_cases`` drives, so the runs
passed with both.

The model was corrected and the specification kept, because the RTL
patch defines the change and is frozen, with its netlist and the ECO
layout built from it, and because section 8.1 already made one block a
complete report that is not read again. The model's rule would keep the
output on the transport's copy when the transport switches back before
the restart, but the mask select would need the restart block's C bit
for that, which is a change of the RTL. Software handles the case as it
handles a transport change with nothing armed, by writing the
transport's copy into CTRL.MASK_SEL. Section 8.1 now states the rule,
its reason (of the events that stop the read side, only a loss of
multiframe lock clears the pending state, because the locator may have
missed blocks of the transport across it) and what software must do.
The RECENTRE row of section 8.4 refers to it.

The outcome by event, for a transport that switches to the armed copy
at the report and back at the restart block, is given below.

=================================== ================= ================= ================
Event between report and boundary   Model before      Model after       RTL
=================================== ================= ================= ================
RECENTRE, breach or misplace        no switch         switch at the     switch at the
                                                      restart           restart
Loss of multiframe lock             no switch, armed  no switch, armed  no switch, armed
=================================== ================= ================= ================

The corrected model also clears a reported switch at a loss of
multiframe lock (``lose_multiframe_lock``, called by the testbench when
the group falls), and takes a switch at an earlier start when the
testbench names one (``due_at``, for the empty calendar). The old rule
under the ``restart`` run fails at the RECENTRE case (test case
``model_restart.restart``)::

   MISMATCH  22165.871 ns  demux instance 2 lane 0: position 17 after
             5196 matched: error block, expected data at 37649 (instance 2)

4 Switch taken in IDLE
======================

Before fbc46bb a switch that was pending when the read side returned to
IDLE stayed pending through the restart. The read side recorded the next
multiframe start, centred on the old mask's ratio and took the switch at
that block's boundary. With copies of different slot counts RUN then
began far from 256 positions. The RTL patch of fbc46bb takes the switch
in IDLE in the cycle after it is pending there, and drives RECENTRE's
register while the switch is due or being taken and until RATE_HOLD
falls. The read side then records the next start after a rate word and
centres on the new ratio. The model takes a due switch at once when the
testbench calls ``stop_read`` or a start reports it while the read side
is in IDLE.

Runs ``start_late``, ``start_rate`` and ``restart_b`` check that rule at
n = 2 with mask pairs whose slot counts differ. A read side centred on A
that runs on B would enter RUN at 456, 2,304, 39 and 19 positions. The
latency at the start of RUN and at the end of each run is given below,
as ``FIGURE latency_run_end`` prints it, on the mended sources and with
case ``take_boundary``, which puts back the take at the boundary and the
centring on the old ratio. The mended figures come from ``make
eco-bench`` and the case figures from ``make eco-bench-cases``, both at
dc1ee54, whose ECO sources these runs used (section 5).

========= ========== =================== =================== ===================
Partition Masks A, B start_late          start_rate          restart_b
          (slots)    mended / case       mended / case       mended / case
========= ========== =================== =================== ===================
0         20, 11     270/254 / 472/374   270/254 / 639/527   267/254 / 825/256
1         13, 1      245/273 / 2309/2227 245/273 / 2473/2555 259/245 / 2473/2705
2         2, 16      268/257 / 53/145    268/257 / 270/257   268/255 / 40/131
3         1, 20      269/256 / 33/131    268/256 / 5/256     268/256 / 68/68
========= ========== =================== =================== ===================

The band is 216 to 296 positions, at the start of RUN and from 20,000
cycles after it. Every mended figure lies in it. With the case every
run fails, and the partitions whose copies differ most start RUN
hundreds or thousands of positions off. Partition 2 of ``start_rate``
entered RUN about 5,000 cycles after the others under the case and met
the band there, which was not examined further. Partition 3 of
``restart_b`` ran on A under the case (STATUS 00000317 at RUN), because
the switch was still pending in IDLE when A was written back, and the
write disarmed it. The case figures of ``start_rate`` and ``restart_b``
come from the case's bench run by hand with those runs, because ``make
eco-bench-cases`` runs only the run that names a case.

Three older runs still checked the old rule and failed on the mended
sources, as shown below::

   eco_cases: breach while pending: partition 0 STATUS 00000303, ACTIVE_SEL expected 1
   eco_cases: misplace while pending: partition 3 STATUS 0000021b, ACTIVE_SEL expected 0
   eco_cases: loss of lock while armed: partition 1 STATUS 0000021b in the restart
              multiframe, ACTIVE_SEL expected 1
   restart:   switch back before a breach: partition 0 STATUS 0000021b, ACTIVE_SEL expected 0
   restart:   switch back before a misplace: partition 3 STATUS 0000021b, ACTIVE_SEL expected 0
   empty:     empty calendar above 256 blocks: not aligned after 50000 cycles

The four reads after a breach or a misplace found the switch already
taken in IDLE, where the old rule kept the old copy until the restart.
In the loss of lock the hold drops the relock start, so OUT_LOCKED was
still 0 in the multiframe after it. That message names ACTIVE_SEL, which
already read 1. In ``empty`` the demapper held calendar B's rate word
until the group had realigned, while the read side waited in IDLE for a
rate word after the switch. That demapper broke section 8.3, which asks
for the new word once STATUS.ACTIVE_SEL has changed.

The changed checks are listed below. Every other check of the three runs
stays, the hitless switches of ``eco_cases`` and ``restart`` included.

=============================== ============================= =====================================
Run and event                   Old rule                      Mended rule
=============================== ============================= =====================================
eco_cases, breach and misplace  old copy in IDLE, new copy    new copy in IDLE with OUT_LOCKED 0 and
while pending                   from the restart              RATE_HOLD 1, rate word sent then, RUN
                                                              on the new copy at the next start
eco_cases, loss of lock while   RUN on the armed copy in the  armed copy and RATE_HOLD 1 in IDLE for
armed                           multiframe after the relock   two multiframes without a rate word,
                                                              RUN at the first start after the word
eco_cases, RECENTRE while armed new copy after the restart    also read in IDLE just after the write
restart, RECENTRE, breach and   old copy in IDLE, taken at    new copy in IDLE (with RATE_HOLD 1
misplace while pending          the restart block             after the breach and the misplace),
                                                              restart on it whatever the C bit
empty, every resize             rate word after the switch    rate word once STATUS.ACTIVE_SEL
                                out (below 256 blocks) or     reads 1, and above 256 blocks
                                after the realignment         RATE_HOLD 1 in IDLE before it
=============================== ============================= =====================================

``eco_cases`` and ``restart`` do not call ``stop_read``. Nothing there
acts on the switch between the return to IDLE and the restart, so the
model takes it at the restart block instead (section 3) and expects the
same output. ``restart_b`` calls it, because instance 3 writes A back in
IDLE after the take, which would disarm a switch that the model still
held as due.

5 Results
=========

``make eco-bench`` builds the testbench on the ECO sources in Verilator
and runs the twelve base runs and the two ECO runs. Every run passed at
commit 0d5b4c3 (6 min 38 s with the build, on two threads) and again at
95b8c62, after the testbench's ring round (7 min 25 s on four threads).
The runs
agree with the base where section 8 leaves the behaviour alone: the
base runs other than masks are unchanged and pass as they are.

Every run passed again at 8e3e25c, which adds the checks of the cases
that the record then listed as undriven (6 min 32 s with the build, on one
thread). The two ECO runs now simulate 62 us (resize) and 164 us
(eco_cases), against a watchdog of 300 us each. The added checks print
the lines below::

   rate word in the window: latency 255 before the resize, 255 after the switch
   breach while pending: group fell 150 cycles after the start

The throughput figure is below.

============ ==========================================================
Run          FIGURE blocks_per_3_cycles
============ ==========================================================
workload     5.000 (30,000 cycles, 50,001 blocks per instance)
resize       5.001 (20,000 cycles across the resize, 33,340 blocks each)
============ ==========================================================

In ``resize`` every instance switched at the multiframe start at which
its stream changed calendar, with no error control block outside an
unavailable slot, no count in BREACH, PARITY or MISPLACE, no fall of
``dmx_aligned`` and no count in REALIGN. The latency after each resize
lay between 252 and 257 positions. After the resize with nothing armed
instance 0 came back centred at a fill of 255 blocks (latency 254), with
one count in MISPLACE and none in LOCK_LOSS.

The landings of ``eco_cases`` and their outcome are below. Every landing
was bounded to one cycle except one (-3 to 0).

=========================== ======== =============================================
Aim                         Attempts Landing after the start and outcome
=========================== ======== =============================================
start of the new calendar   6        -3 to 0, 1, 2: switch at this start;
                                     3, 4, 4: one multiframe late
start of the old calendar   6        1, 2, 2, 2, 3, 12: switch one multiframe
                                     later, at the start of the new calendar
disarm near the boundary    2        aimed 12 cycles before: cancelled;
                                     aimed 6 cycles after: taken, and re-armed
=========================== ======== =============================================

At 0a2c2d3, which adds ``restart`` and ``empty`` and the STATUS reads
of the loss of lock in ``eco_cases``, every one of the 16 runs passed
(16 min 21 s with the build, on two threads, beside other jobs). The
landings and throughput figures above were repeated exactly. The new
runs simulate 67 us (restart) and 46 us (empty), and ``eco_cases`` still
164 us. The reads of STATUS print the lines below (bits 0 to 3 are
FRAME_LOCK, MF_LOCK, OUT_LOCKED and ACTIVE_SEL, bit 4 RX_C, bit 8 TX_C)::

   loss of lock while armed: STATUS 00000211 after the first start
   loss of lock while armed: STATUS 0000071f in the restart multiframe
   switch back before a recentre: STATUS 0000020f in the restart multiframe
   switch back before a breach: STATUS 0000060f in the restart multiframe
   switch back before a misplace: STATUS 0000060f in the restart multiframe
   loss of lock while pending: STATUS 00000201 after the first start
   loss of lock while pending: STATUS 00000207 in the restart multiframe

The fills and latencies of ``empty`` are below. Fill is read just after
the first start of calendar B, latency before the resize and after
3,000 more matched output blocks once the switch reached the output.

================================ ========== =========== ===========================
Instance                         Fill       Latency     Outcome
================================ ========== =========== ===========================
0, at the empty calendar's fill  37         252 to 255  switch at the reported start
1, after a burst                 228        273 to 257  switch at the reported start
2, after a larger burst          296        not read    switch one multiframe early;
                                                        group fell 691 cycles after
                                                        the start, one BREACH
================================ ========== =========== ===========================

A latency step of 21 positions is one buffered block at k = 0, so 273
against 252 is one block. Instance 2 came back centred on calendar B
(fill 231 blocks, latency 255).

The runs of this record at 0a2c2d3 and 7170b6f were made on the same
commits before they were moved onto a newer main, whose new commits
change make files, a flow script, a case list of the four-state check
and the README, and nothing in rtl/, model/, tb/, eco/ or
tests/cases/eco. The ECO sources that ``make eco-src`` writes were
compared after the move and are unchanged.

On the ECO sources of dc1ee54, ``make eco-bench`` passed all
19 runs (4 min 7 s with the build, on four threads beside other jobs).
The runs simulate 171 us (eco_cases), 67 us (restart), 46 us (empty),
52 us (start_late and start_rate) and 72 us (restart_b). The landings of
``eco_cases``, the throughput figures and the fills of ``empty`` were
repeated as listed above, except that instance 1 of ``empty`` read a
latency of 255 after the resize instead of 257, because its rate word
now follows the STATUS poll. The reads of STATUS print the lines below
(bit 9 is RATIO_READY and bit 10 RATE_HOLD)::

   loss of lock while armed: STATUS 00000211 after the first start
   loss of lock while armed: STATUS 0000061b in multiframe 1 after the first start
   loss of lock while armed: STATUS 0000061b in multiframe 2 after the first start
   loss of lock while armed: STATUS 0000031f in the multiframe after the rate word
   switch back before a recentre: STATUS 0000020f in the restart multiframe
   switch back before a breach: STATUS 0000020f in the restart multiframe
   switch back before a misplace: STATUS 0000020f in the restart multiframe
   loss of lock while pending: STATUS 00000201 after the first start
   loss of lock while pending: STATUS 00000207 in the restart multiframe

``make -j2 eco-bench-restart ECO_JOBS=1`` then passed the three runs
with the figures of section 4 and refused ``take_boundary.start_late``
(4 min 59 s with both builds).

6 Runs where the revisions differ
=================================

The base run masks writes CTRL.MASK_SEL and expects the output to follow
from the third cycle, with the transport left on calendar A. On the ECO
revision nothing switches until a report, so the run's ``masks`` case
calls ``test_masks_deferred`` instead, which resizes the transport after
each write and expects STATUS.TX_C to follow the new calendar. The base
``resize`` and ``eco_cases`` do not apply to the base revision.

The design files list at most twelve runs. They hold the base list
without mixed1 and masks, plus resize and eco_cases. mixed1 drives the
same logic as mixed10 with another mask, and the ECO form of masks
repeats the select-and-resize sequence of resize. Both pass in
``make eco-bench``. ``restart``, ``empty``, ``start_late``,
``start_rate`` and ``restart_b`` run only there too, because the list
is full, so the sign-off's coverage and mutants do not count them.
``make eco-bench-restart`` runs the last three and case
``take_boundary.start_late`` in CI.

7 Refused cases
===============

``make eco-bench-cases`` applies each patch in ``tests/cases/eco/`` to a
copy of the ECO sources and expects the run that names it to fail with a
mismatch. The result on the ECO sources of dc1ee54 is
below.

=================================== =============================================
Case                                First mismatch
=================================== =============================================
base_select.resize                  resize armed: partition 0 STATUS 0000060b,
                                    ACTIVE_SEL expected 0
base_select.masks                   demux instance 0 lane 0: position 4 after 2188
                                    matched: data at 23693, expected error block
report_before_arm.eco_cases         demux instance 2 lane 0: position 17 after 86033
                                    matched: error block, expected data at 107537
model_report.resize                 reference model self-test (cases 0 and 1 at
                                    position 2), then demux instance 2 at position
                                    1 after 5377 matched
rate_rescale.resize                 resize rate word in the window: partition 1
                                    STATUS 0000031f after the switch
follow_transport.resize             demux instance 0 lane 0: position 2 after 64514
                                    matched: error block, expected data at 86019
pending_idle.eco_cases              loss of lock while armed: partition 1 STATUS
                                    00000317 in multiframe 1 after the first
                                    start, held with ACTIVE_SEL 1
take_run.eco_cases                  breach while pending: partition 0 STATUS
                                    0000030b, ACTIVE_SEL expected 0
report_run.eco_cases                loss of lock while armed: partition 1 STATUS
                                    00000317 in multiframe 1 after the first
                                    start, held with ACTIVE_SEL 1
model_restart.restart               demux instance 2 lane 0: position 17 after
                                    5196 matched: error block, expected data at
                                    37649
pending_lock.restart                loss of lock while pending: partition 1
                                    STATUS 0000020f in the restart multiframe,
                                    ACTIVE_SEL expected 0
base_select.empty                   empty calendar at its fill: partition 0
                                    STATUS 0000060b, ACTIVE_SEL expected 0
report_ignored.empty                empty calendar at its fill: instance 0 made 0
                                    switches, expected 1
model_due.empty                     demux instance 2 lane 1: position 3 after
                                    32259 matched: overhead 2561, expected error
                                    block
take_boundary.start_late            start_late: partition 3 latency 33 at the
                                    start of RUN
model_idle.restart_b                demux instance 3 lane 1: position 1 after
                                    6607 matched: data at 83969, expected error
                                    block
rate_unheld.eco_cases               loss of lock while armed: partition 1 STATUS
                                    0000071f in multiframe 2 after the first
                                    start, held with ACTIVE_SEL 1
ahead_two.empty                     empty calendar at its fill: instance 0 made 0
                                    switches, expected 1
=================================== =============================================

``base_select`` makes the active select follow the register again (the
base rule), ``report_before_arm`` restores the first RTL patch, and
``model_report`` inverts the C-bit compare of the model's report.
``rate_rescale`` lets a select change issue the last rate word again, so
that a word taken before the switch is multiplied by the new ratio and
RATE_HOLD falls. Its LATENCY then reads 380 positions against 255.
``follow_transport`` lets a report switch the output to the copy that
its C bit names, armed or not. ``pending_idle`` clears a pending switch
while the read side is in IDLE, and ``take_run`` takes the switch only
at boundaries in RUN. Before fbc46bb both failed the breach, misplace
and RECENTRE checks alike. On the mended RTL the read side is held
within a cycle or two of leaving RUN and the switch is taken there, so
``pending_idle`` no longer loses the switch at a breach, a misplace or a
RECENTRE, and only the report that a relock makes in IDLE is lost. Its
first mismatch is now the loss of lock, where the output restarts on
the old copy (STATUS 00000317) and switches later in RUN. ``take_run``
holds the read side in IDLE for good with the switch due, so the reads
after the breach and the misplace find the old copy and no hold for a
rate word, and the group never aligns again.

The cases of the new checks are the last six rows. ``report_run`` counts
a report only while the read side is in RUN, so after a loss of lock the
block that restarts the read side does not report, and the switch is
taken one multiframe late. The STATUS read in the restart multiframe
finds the old copy in use (ACTIVE_SEL 0, RX_C 1). ``model_restart``
restores the model's old restart rule (section 3). ``pending_lock``
keeps a pending switch through a loss of multiframe lock, so the
restart takes it although its block names the active copy.
``base_select`` in ``empty`` is refused by the STATUS read just after
the write, before any resize. ``report_ignored`` makes a switch pending
at the write, without a report, so it is taken at the first boundary
after the write. For instance 0 that boundary came before the reported
start, so calendar B drained the buffer of the empty calendar (fill 26
blocks just after the start, against 37 in the passing run), the read
side breached and the group fell. The demux showed none of the blocks
in between, and the run refused the case by the latency, the fall and
the BREACH count, at both resizes below 256 blocks. On the mended RTL
the fill read just after the start was 4 blocks, and the first mismatch
is the model's switch count, ahead of the same fall and BREACH count.
``model_due`` keeps the model's switch at
the reported start when the fill is above 256 blocks, while the RTL
takes it one multiframe earlier. The model then expects error blocks
in the unavailable slots of the empty calendar, where the output already
carries buffered overhead blocks in the slots of calendar B.

Every case was refused at 8e3e25c, each built and run by ``make
eco-bench-case`` (the step that ``make eco-bench-cases`` repeats), four
at a time on one thread each. The first mismatch of the four earlier
cases is unchanged.

At 0a2c2d3 ``make -j7 eco-bench-cases ECO_JOBS=1`` refused all thirteen
cases then in ``tests/cases/eco`` (34 min beside other jobs). The first
mismatch of every earlier case was again as listed. At 7170b6f, which
adds ``report_ignored``, ``make -j14 eco-bench-cases ECO_JOBS=1``
refused all fourteen (24 min).

The last three rows belong to the rule of section 4. ``take_boundary``
puts back the take at the boundary and drops the hold, which is the RTL
before fbc46bb. ``model_idle`` stops the model from taking a due switch
in IDLE. The write of A in IDLE then disarms in the model the switch of
instance 3 that the RTL has already taken, and the model expects mask A
after the restart.
``rate_unheld`` leaves RATE_HOLD out of the hold, so the read side
restarts without a rate word after the switch. In the loss of lock of
``eco_cases`` it still drops the relock start, but records the next one
and reaches RUN with RATE_HOLD set (STATUS 0000071f), a multiframe
before the rate word. The first mismatch of ``take_run``,
``pending_idle``, ``report_run``, ``pending_lock`` and
``report_ignored`` changed with the mended RTL and the checks of section
4, and each is still refused for its own fault.

``ahead_two`` is the predictor fault that the base's multiframe start
flag benches refuse (``tests/cases/mf_next``). In the ECO revision
MF_NEXT also times the switch, so the fault takes it in the wrong
cycle. On the ECO sources of ac15363 with the fault, ``eco_cases``,
``empty``, ``resize`` and ``restart`` failed and the other fifteen runs
of ``make eco-bench`` passed. ``make eco-case-ahead_two.empty`` refused
it there, with the mismatch listed (2 min 31 s).

On the ECO sources of dc1ee54, ``make -j4 -k eco-bench-cases
ECO_JOBS=1`` refused 16 of the 17 cases (17 min 50 s beside other jobs).
``follow_transport.resize`` stopped there before its build, because two
sub-makes wrote the ECO sources' stamp file at once (``mv: cannot stat
build/eco/src.sum.new``). It was refused when run again alone with
``make eco-case-follow_transport.resize`` (4 min 15 s), with the first
mismatch listed above. From de2c9ee each stamp is written to a file of
its own process, and the whole set was not run again after that
change.

8 Sign-off function checks
==========================

The sign-off command ran with ``--only lock,design,bench,coverage,mutants``
on copies of both configurations whose ``design`` names the ECO design
files, at commit 5bfec6f with no change in the working tree's sources
(the ECO patches of 405efe6). Its figures are below.

============================ ================== =================== ======
Figure                       Partition          Top                 Bar
============================ ================== =================== ======
runs passed                  12 of 12           12 of 12            all
simulation of all runs       16.3 s             13.9 s              40 s
lines covered                99.11 % (669/675)  99.09 % (1091/1101) 90 %
branches covered             98.62 % (286/290)  98.40 % (491/499)   90 %
mutants caught, all          93.3 % (28/30)     90.0 % (27/30)      85 %
mutants caught, control      80.0 % (16/20)     80.0 % (16/20)      70 %
FIGURE blocks_per_3_cycles   5.000 to 5.001     5.000 to 5.001      4.995
============================ ================== =================== ======

Both checked levels passed every bar, and the verdict was SIGNOFF
PARTIAL because the other checks were left out. An earlier pass at
0d5b4c3, whose sources also held a testbench round then in progress,
gave the same coverage and mutant figures.

At 8e3e25c, with the added checks, the command ran again with ``--only
bench,coverage`` on ``signoff/fxr_recon_eco.toml`` and
``signoff/fxr_top_eco.toml`` over a fresh ``make eco-src``. The mutants
were not run again. Its figures are below.

============================ ================== =================== ======
Figure                       Partition          Top                 Bar
============================ ================== =================== ======
runs passed                  12 of 12           12 of 12            all
simulation of all runs       19.9 s             17.2 s              40 s
lines covered                99.11 % (669/675)  99.09 % (1091/1101) 90 %
branches covered             98.62 % (286/290)  98.40 % (491/499)   90 %
FIGURE blocks_per_3_cycles   5.000 to 5.001     5.000 to 5.001      4.995
============================ ================== =================== ======

Both passed, with SIGNOFF PARTIAL for the checks left out. Simulation
grew by 3.6 s and 3.3 s against the pass at 5bfec6f, and the coverage
figures are unchanged.

Mutants drawn in ``fxr_mask_select`` were all caught, at the top by
eco_cases (``report`` stuck at 1) and in the partition by resize,
eco_cases, fill and ring. Every survivor lies outside the ECO change. In the
partition they are a bank write enable, ``underrun``, ``recorded_age``,
``mask_a_written``, ``read_run`` in the integral and a counter's clock
enable. At the top they are an SRAM read enable, the multiplier, the
divider, two terms of the alignment and ``ahead_two`` of the position
predictor. An earlier pass, before resize checked STATUS.TX_C, also let
``tx_c`` stuck at 0 survive in the partition.

At 0a2c2d3, with the patches of ``restart``, ``empty`` and the STATUS
reads of ``eco_cases``, the command ran with ``--only lock,design,bench``
on ``signoff/fxr_recon_eco.toml`` over a fresh ``make eco-src``. It
passed lock (2 of 2 items), design (14 of 14) and bench (15 of 15, the
twelve runs included), with 13.6 s of simulation for all runs against
the bar of 40 s and ``bench_blocks_per_3_cycles`` from 5.000 to 5.001.
The verdict was SIGNOFF PARTIAL, for the checks left out. Coverage and
mutants were not run again, and the top's configuration was not run.

9 Not checked
=============

- The disarm rule at a boundary (r <= m - 2 cancels) follows from the
  select's timing, which the report-cycle landings measure (CTRL.MASK_SEL
  acts from r + 2). The boundary is not seen at the ports, so the run
  checks only that the outcome agrees with CTRL and STATUS. A simulation
  with internal probes, not kept, saw r = m - 6 cancel and r = m + 16
  take the switch.
- The rate word between the calendar change and the switch carries the
  old calendar's rate. A word of the new calendar there, which section
  8.3 rules out, is also scaled by the old ratio and moves the latency.
  It is not run.
- In ``restart`` both copies keep 18 slots, so an output on the other
  copy than its transport keeps the overhead at its positions. A switch
  back before a restart between copies of different slot counts would
  end in a misplaced overhead block, as the resize with nothing armed
  does. It is not run.
- Above 256 blocks at k = 0 the testbench tells the model which start
  falls due, from the fill that it reads. The model does not find the
  earlier boundary itself. Section 8.1 lets the read side return to IDLE
  at a breach or a misplaced overhead block, and the run saw and expects
  a breach only.
- ``restart``, ``empty``, ``start_late``, ``start_rate`` and
  ``restart_b`` are not in the sign-off's list of runs, so no coverage or
  mutant figure counts them. Each ECO run uses one seed. The sign-off's
  bench check was not run again after the changes of section 4.
- Above 256 blocks at k = 0 the switch is taken in RUN, and the read side
  returns to IDLE at the breach with RATE_HOLD still set. The RTL holds
  the read side there until a rate word too, because its hold follows
  RATE_HOLD in IDLE whatever restarted the divider. Section 8.1 of the
  interface specification states the hold only for a restart of the
  divider in IDLE and leaves this case open. The run sends the rate word
  in IDLE, as section 8.3 asks, and checks neither outcome.
- The IDLE take is read from STATUS about 300 cycles after a breach or a
  misplace and right after a RECENTRE, not at the cycles that section
  8.2 gives (q + 1, ACTIVE_SEL in q + 2). That RUN starts at the first
  multiframe start after the rate word, and not at a start during the
  hold, is checked only in the loss of lock of ``eco_cases`` (case
  ``rate_unheld``). In the other IDLE takes the word comes well ahead of
  the next start.
