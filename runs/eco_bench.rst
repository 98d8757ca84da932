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
three runs and includes it in the testbench. The design files
``designs/fxr_recon_eco.json`` and ``designs/fxr_top_eco.json`` point at
the copy.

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
             misplaced overhead block fall between a report and its boundary.
masks        the base run with each select write followed by a resize, so
             that the switch is taken at the multiframe start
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
the output reaches it about 80 cycles after the report. The run expects
one count in BREACH and one in MISPLACE, the old mask in use until the
read side restarts one multiframe later, and the new one from there.

The top captures the first multiframe start written after all four
partitions are locked, which is the one after a restart. The demux
stream therefore never shows the restart multiframe, and a switch taken
there looks the same as one taken a multiframe later. The run reads
STATUS.ACTIVE_SEL 30 overhead periods into the restart multiframe
instead, for these two instances and for the RECENTRE case. Without that
read the whole run passed with a pending switch cleared in IDLE (case
``pending_idle``).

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

3 Results
=========

``make eco-bench`` builds the testbench on the ECO sources in Verilator
and runs the twelve base runs and the two ECO runs. Every run passed at
commit 0d5b4c3 (6 min 38 s with the build, on two threads) and again at
95b8c62, after the testbench's ring round (7 min 25 s on four threads).
The runs
agree with the base where section 8 leaves the behaviour alone: the
base runs other than masks are unchanged and pass as they are.

Every run passed again at 8e3e25c, which adds the checks of the cases
that section 7 listed as undriven (6 min 32 s with the build, on one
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

4 Runs where the revisions differ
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
``make eco-bench``.

5 Refused cases
===============

``make eco-bench-cases`` applies each patch in ``tests/cases/eco/`` to a
copy of the ECO sources and expects the run that names it to fail with a
mismatch. The result is below.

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
pending_idle.eco_cases              breach while pending: partition 0 STATUS
                                    0000020f after the restart, ACTIVE_SEL
                                    expected 0
take_run.eco_cases                  breach while pending: partition 0 STATUS
                                    0000020f after the restart, ACTIVE_SEL
                                    expected 0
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
at boundaries in RUN. Both also fail the misplace check
(partition 3) and the RECENTRE check (partition 2) with the same line,
because the mask select sees neither a breach nor a misplaced block, and
all three restart the read side in the same way.

Every case was refused at 8e3e25c, each built and run by ``make
eco-bench-case`` (the step that ``make eco-bench-cases`` repeats), four
at a time on one thread each. The first mismatch of the four earlier
cases is unchanged.

6 Sign-off function checks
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

7 Not checked
=============

- The disarm rule at a boundary (r <= m - 2 cancels) follows from the
  select's timing, which the report-cycle landings measure (CTRL.MASK_SEL
  acts from r + 2). The boundary is not seen at the ports, so the run
  checks only that the outcome agrees with CTRL and STATUS. A simulation
  with internal probes, not kept, saw r = m - 6 cancel and r = m + 16
  take the switch.
- Clearing of a pending switch on a loss of multiframe lock gives the
  same output as keeping it in every case the runs drive, because the
  read side restarts at a multiframe start that reports again. A fault
  in that term would not be found.
- Keeping a pending switch through RECENTRE, a breach or a misplaced
  overhead block gives the same output as clearing it, for the same
  reason. The model takes the switch at such a restart only when the
  restart block's C bit names the armed copy, while section 8.4 and the
  RTL take it whatever that C bit is. The two differ only for a
  transport that switches back before the restart, which no run drives.
- The loss-of-lock case does not read STATUS in the restart multiframe,
  so a switch taken there and one taken a multiframe later both pass it.
- The rate word between the calendar change and the switch carries the
  old calendar's rate. A word of the new calendar there, which section
  8.3 rules out, is also scaled by the old ratio and moves the latency.
  It is not run.
- A resize away from an empty calendar (k = 0) is not run, neither with
  the fill below 256 blocks, which section 8.1 gives as hitless, nor
  above. It was left out for time, and no wrong revision was found that
  only such a resize would refuse.
