.. ----------------------------------------------------------------------
.. deep_burst.rst    Burst and pause headroom of both buffer depths
.. ----------------------------------------------------------------------

===========================================
Run record: deep-buffer bursts
===========================================

1 Design
========

The deep-buffer derivative holds 1,024 blocks in the elastic buffer
instead of 512 (define ``FXR_EB_DEPTH=1024``). The low fill limit stays
at 8 blocks, the high limit is the depth less 8 (504 and 1,016 blocks),
and the latency target stays at 256 output positions at both depths.
The target fill is therefore 256 / R blocks at both depths, with the
crunch ratio R = (20n+1)/(kn+1), and the added 512 blocks are all burst
headroom.

A burst can raise the fill from its target to the high limit, and a
pause can lower it to the low limit. The headroom is therefore about
(high limit - target fill) blocks for a burst and (target fill - low
limit) blocks for a pause. During a burst of two blocks a cycle the
fill rises by 2 - (5/3 + 1/256) / R blocks a cycle, because the output
takes 5/3 blocks a cycle of the full-rate stream and the latency trim
adds at most 1/256 more. During a pause it falls by (5/3 - 1/256) / R
blocks a cycle. Dividing the headroom by these rates gives its length
in cycles.

2 Testbench
===========

``tests/fxr_burst_tb.sv`` places ``fxr_top`` with the locked
testbench's demapper driver, ring master and scoreboard and the
reference model, all unchanged. It sets up the calendars of the locked
buffer run: a spacing of 1, with k = 20, 20, 10 and 1 available slots
on instances 0 to 3, started 15, 0, 45 and 30 cycles apart. After
alignment and 3,000 matched blocks on every instance it drives a burst
(two blocks every cycle) or a pause (no block) on one instance through
the demapper's pacer, as the locked buffer run does. The schedule runs
on underneath, so the demapper idles after a burst and catches up after
a pause. Each burst or pause is followed until the schedule is back in
its normal range. The bench has two runs, listed below.

========= ==================================================================
Run       Content
========= ==================================================================
case      one burst on each of instances 0, 2 and 3 (k = 20, 10, 1),
          whose blocks above the schedule lie midway between the two
          depths' headroom. Every burst must leave the group aligned
          (no fall of ``dmx_aligned``), BREACH unchanged, every block
          matched in order by the scoreboard for 3,000 more blocks, the
          partition locked and its fill back within the latency band.
          The fill at the burst's end must be past 504 blocks, both as
          estimated from the blocks sent and as read from FILL after it.
probe     one burst or pause of a given length (``+kind``, ``+instance``,
          ``+cycles``), whose outcome (held or breached) is printed with
          the blocks sent above or held back from the schedule and the
          fill before and after
========= ==================================================================

The make targets are listed below. Both build the bench once for each
depth, the base without any define and the derivative with the defines
of its own design description.

=================== ==========================================================
Target              Action
=================== ==========================================================
burst-case          the case run at 1,024, which must pass, and at 512, which
                    must fail with a buffer breach at each k and no other
                    mismatch (about 3 s)
burst-headroom      bisection over the length in cycles of a burst (0 to
                    4,096) and a pause (0 to 1,024) at each depth and k,
                    with ``tests/burst_headroom.py`` running the probes
                    side by side (``BURST_JOBS``, 8 by default; about 45 s)
=================== ==========================================================

3 Burst case
============

The burst lengths are 1,512, 555 and 400 cycles at k = 20, 10 and 1. The
lines below are from ``make burst-case`` on the RTL of d66c49e. The deep
buffer rode all three bursts::

   ok    deep buffer rode the bursts
     burst at k = 20: 1512 cycles, 502.0 blocks above the schedule, fill 255 before, 751.1 to 762.9 at the end, FILL 713 after it
     burst at k = 10: 555 cycles, 623.5 blocks above the schedule, fill 134 before, 756.3 to 758.6 at the end, FILL 737 after it
     burst at k = 1: 400 cycles, 734.5 blocks above the schedule, fill 24 before, 758.4 to 758.7 at the end, FILL 757 after it

The base buffer breached in each::

   ok    base refused: burst at k = 20: group fell after 772 of 1512 cycles, fill estimated 507.6 to 513.7
   ok    base refused: burst at k = 10: group fell after 342 of 555 cycles, fill estimated 517.9 to 519.3
   ok    base refused: burst at k = 1: group fell after 274 of 400 cycles, fill estimated 529.2 to 529.5

The target was also seen to fail on wrong inputs. The table below lists
these runs. The first two set ``BURST_DEFINES_fxr_top_deep`` or
``BURST_DEFINES_fxr_top`` on the make command line.

=============================================== ===========================================
Input                                           Outcome
=============================================== ===========================================
deep run built at 512                           MISS: deep buffer failed the bursts, and
                                                make exits with 2
base run built at 1,024                         MISS: base buffer rode the bursts, and make
                                                exits with 2
bursts of a third of the length, in a copy of   BENCH FAIL at each k, for k = 20: fill
the bench in the build folder, at 1,024         reached only 419.0 to 423.0, not past 504
=============================================== ===========================================

4 Headroom
==========

``make burst-headroom`` on the RTL of d66c49e gave the figures below,
beside the derivation of section 1. A measured length is the longest
that held, and one cycle more breached. A measured burst in blocks is
what was sent above the schedule, and a measured pause is what the
schedule held back.

===== === ====== =============== =============== =============== ===============
Depth k   Target Burst, derived  Burst, measured Pause, derived  Pause, measured
          fill   blocks / cycles blocks / cycles blocks / cycles blocks / cycles
===== === ====== =============== =============== =============== ===============
512   20  256.0  248.0 / 752.8   250.7 / 758     248.0 / 149.1   246.7 / 148
512   10  134.1  369.9 / 328.8   368.8 / 329     126.1 / 144.8   125.7 / 144
512   1   24.4   479.6 / 260.5   476.7 / 260     16.4 / 103.4    17.1 / 108
1,024 20  256.0  760.0 / 2,307.1 768.7 / 2,312   248.0 / 149.1   246.7 / 148
1,024 10  134.1  881.9 / 784.0   881.6 / 784     126.1 / 144.8   125.7 / 144
1,024 1   24.4   991.6 / 538.7   988.6 / 538     16.4 / 103.4    17.1 / 108
===== === ====== =============== =============== =============== ===============

Every measured length is within 6 cycles of its derivation. A burst at
k = 20 sends more blocks above the schedule than the headroom, because
the trim takes 1/256 of a block more every cycle (9 blocks over 2,312
cycles). At k = 1 a crunched block arrives every 6.3 cycles, so the
fill read before a pause can be a block off its mean, which is the 5
cycles between the derived and measured pause. The pauses are the same
at both depths, as they must be with the target unchanged, and the
burst headroom at 1,024 is 2.1 to 3.1 times that at 512.

The search stops with a MISS when a zero length breaches, when the
upper bound holds, when a probe prints no outcome or fails, and when
the bench was built at another depth than the one named. The last was
seen once: given the base build under the name 1,024, each of its six
searches stopped with "built at depth 512, expected 1024", and the
script exited with 1.

5 Locked testbench at 1,024
===========================

``signoff run signoff/fxr_recon_deep.toml --only
lock,design,bench,coverage,mutants -j 8`` passed all twelve runs of the
locked testbench at a depth of 1,024, and so did the same run of
``signoff/fxr_top_deep.toml``. The workload run printed
``FIGURE blocks_per_3_cycles 5.000``. The buffer run's figures are
compared below with the same run at 512, which was run by hand in the
simulator without the define.

============================= ============================= =============================
Buffer run line               512                           1,024 (sign-off bench)
============================= ============================= =============================
burst at k = 20               fell after 770 cycles at an   fell after 2,324 cycles at an
                              estimated fill of 507.7       estimated fill of 1,019.6
burst at k = 10               fell after 344 cycles at an   fell after 799 cycles at an
                              estimated fill of 520.0       estimated fill of 1,031.8
pause of 260 cycles at k = 1  breach, then fill 24 at       breach, then fill 24 at
                              latency 262                   latency 262
============================= ============================= =============================

These lengths count to the fall of the group, which trails the breach
by about 13 cycles. They agree with the first breached lengths of the
search at 1,024 (2,313 and 785 cycles), whose groups fell after 2,326
and 798 cycles. The
fill run's instance with no available slot at a spacing of 2 reported
STATUS 00000a03 (CENTRE_FAIL set, ``out_locked`` clear) and FILL 0 at
1,024, as at 512.

6 Not checked
=============

Every probe starts from the same bring-up (seed 1), so each boundary is
measured at one phase of the schedule and the sigma-delta, and may move
by a cycle at another. The bisection assumes that a burst or pause
shorter than one that held also holds, and only the probes on its way
were run. Bursts and pauses were run at a spacing of 1, without jitter
or a rate offset, on one instance at a time. The fill at a burst's end
is an estimate within the trim's bounds and a FILL read 10 to 30 cycles
later, not a reading at the peak. The burst bench runs on the RTL only.
It is not a run of the sign-off's bench, so it counts toward no
coverage or mutant figure, and CI does not run its targets.
