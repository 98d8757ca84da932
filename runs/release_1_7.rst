.. ----------------------------------------------------------------------
.. release_1_7.rst    Read-side hold after a base resize, release 1.7
.. ----------------------------------------------------------------------

==================================================================
Run record: read-side hold after a base resize, release 1.7
==================================================================

1 Fault
=======

In the base revision, and so in the deep-buffer derivative, a divider
restart in IDLE left a recorded multiframe start in place. The read side
had recorded the start and was centring on the old ratio when software
wrote CTRL.MASK_SEL. The divider restarted, and when RATIO_READY
returned, the fill times the new ratio was already far above 256
positions, so the read side started at once. The trim, limited to 2^-8
emits a cycle, then needed about 400,000 cycles to reach the band of 256
+/- 40 positions, and until then the group could not align. The same
held for a write of SPACING, MASK_A or MASK_B in IDLE, and an increment
held from the old ratio could reach RUN when no rate word followed the
change before the start.

The RECENTRE pulse register of ``fxr_regs`` now takes a hold input,
which the base drives with ``!run_next && rate_hold``. While RATE_HOLD
is 1 in IDLE the read side is therefore held as by CTRL.RECENTRE, drops
the record and makes no start, and after the rate word it records the
next multiframe start and centres on the new ratio (interface
specification, section 4.3). The ECO revision already drove the same
register this way for its own switch. Its patch now only adds a switch
that is due or being taken to the base's term, and its ``fxr_regs``
hunk is gone. The patches of release 1.6 are kept in
``eco/release_1_6/`` for commit cdb5d27.

2 Test
======

``make restart-bench`` runs the top with four partitions at SPACING 1
and k = 20 on calendar A. Partition 1 gets a one-slot or two-slot MASK_B,
its transport changes to B, the read side leaves RUN (by a misplaced
overhead block at k = 1, by a breach at k = 2, where every overhead
position still finds an overhead block), records the next multiframe
start, and CTRL.MASK_SEL = 1 lands about 1,000 cycles into the centring,
with a rate word 100 cycles later. ``make restart-case`` drives the hold
input with 0, the rule before the mend. Both run in CI.

========= ==================== ==================== =====================
Run       Latency at RUN       Latency 20,000       Old rule
                               cycles later
========= ==================== ==================== =====================
k = 1     262 (fill 26)        252, band 252 to 262 1,743 at RUN, refused
k = 2     259 (fill 38)        252, band 252 to 259 1,736 at RUN, refused
========= ==================== ==================== =====================

On the old rule each run fails five checks: the latency at RUN, the
band 20,000 cycles later, the group's alignment within 20,000 cycles,
and FILL and the alignment at the end.

The locked testbench passes on the partition with the hold (sign-off's
bench check). The ECO bench passes all 19 runs on the rebuilt patch
(``make eco-bench``).

3 Layout
========

The hold input turns the RECENTRE pulse's AND2 into an AO32 with an
inverter in each partition, so the base netlist changes after its freeze and every
level of the three revisions was laid out again from the RTL. Both
partitions keep their released cores and the tops their outlines and
pins, as in release 1.6. The base partition places 16,995 cells and the
base top 23,511. Their hold repair took 958 and 1,326 hold and delay
cells, 5,158 for the block against 6,278 in release 1.6, with the
margins of that release (8 ps in the partition, 9 ps at the top).
The partition's global placement script changed after 7d959f0 for the
deep partition's input margin (e648e61 and 592424c). The base
partition's global stage, run again for it, wrote the same database,
and the base's final DEF and GDS were byte-equal to those of 7d959f0
(``cmp``). No input of the ECO's stages changed in those commits, so the
ECO layouts are also those of 7d959f0.

The deep partition was laid out four times, as listed below (sign-off
slack at FF, and the flow's count of placed cells).

================================ ========= ================= =================
Hold repair of the deep          Placed    Worst hold at FF  Ends below 0
partition                        cells     at sign-off       at FF
================================ ========= ================= =================
8 ps on every end (7d959f0)      24,453    -6.2 ps           121
18 ps on every end (trial)       27,762    not signed off    not signed off
8 ps, demapper and scan inputs   24,615    -0.4 ps           1
10 ps earlier (e648e61)
8 ps, every input 10 ps earlier  24,659    +4.8 ps           0
(592424c, released)
================================ ========= ================= =================

At the base's margin the worst end was ``scan_in[3]`` into an elastic
buffer flop's SI, and 119 of the 121 failing ends were ``dmp_block`` and
``dmp_rate`` into their input flops. The repair had left each at 8 ps
with global-route wires, and sign-off took up to 14.2 ps from them,
against about 4 ps at the partition's other ends. An input's launch
shares no clock path with its capture flop, so the later clock of the
routed tree and the clock's 5% derate come off its hold slack in full.
A margin of 18 ps on every end cleared them at the flow's own timing
(+14.5 ps) but added 3,309 cells to each partition, most of them on
register-to-register ends that already met hold at sign-off, so that
layout was not signed off. The repair now keeps the base's margin and
sees the inputs 10 ps earlier (``INPUT_HOLD_MARGIN``), with their
budgets put back after it. With the demapper and scan inputs alone
taken earlier, the register-bus input ``reg_wdata[18]`` failed by 0.4
ps, so every input but the clock is taken earlier. The released deep
partition's worst hold ends read as below at FF (sign-off's
``timing/func/FF/sta.tsv``, slack in ns, end and start)::

   0.004786  u_ebuf.g_side[0].g_group[25].rows[12][0]$_DFFE_PP_/SI  u_ebuf.g_side[0].g_group[1].rows[3][1]$_DFFE_PP_/QN
   0.005259  u_ebuf.g_side[0].g_group[25].rows[3][1]$_DFFE_PP_/SI   u_ebuf.g_side[0].g_group[16].rows[1][1]$_DFFE_PP_/QN

The deep top, built on the new partition views, meets hold at sign-off
by 1.5 ps, against 7.0 ps in release 1.6, and its repair margin stays
at 16 ps.

4 ECO
=====

The ECO maps the cones of the five registers of ``fxr_mask_select`` and
of the RECENTRE pulse onto the spares of the routed base partition, as
in release 1.6. The pulse's cone now holds the base's hold term too,
so the patch retires the base's AO32 of the pulse and the inverter that
fed it. The figures are listed below from the ECO stage's report.

================================ ================= =====================
Figure                           Release 1.6       Release 1.7
================================ ================= =====================
spare gates and flops used       48 and 3          48 and 3
groups used                      9                 9
cells added or moved             0                 0
gates retired                    2                 3
nets rerouted, by the stage      95                96
setup at SS into changed regs    312.6 ps          327.2 ps
hold at FF into changed regs     37.9 ps           45.5 ps
================================ ================= =====================

5 Reference comparison
======================

The reference RTL is copied from 7d959f0 (``make reference``, which
lints it with ``rtl/``), and ``compare.mk`` names that commit. ``make
compare`` compared the current partition with it over four seeds of
about 120,000 cycles, 0 cycles with a mismatch in each. ``make
compare-equivalence`` proved the synthesized partition equivalent to
the reference RTL from two reset cycles with ``scan_en`` at 0 (verdict
EQUIVALENT, exit 0). ``make compare-cases`` refused all three changed
copies in the comparison, and the late_select copy in the proof.

6 Sign-off
==========

The six sign-off runs of the release (``SIGNOFF_FLAGS=--record``, one
working build) and the own checks gave the figures below, against the
release 1.6 run. Power is sign-off's at TT, and the ECO top's figures
are the base top's database timed with the ECO partition.

============================= ===================== =====================
Figure                        Release 1.6           Release 1.7
============================= ===================== =====================
base partition setup / hold   +61.8 / +4.9 ps       +57.2 / +3.5 ps
base top setup / hold         +222.3 / +6.2 ps      +208.9 / +4.7 ps
base flat setup / hold        +67.4 / +4.9 ps       +66.3 / +4.25 ps
base flat insertion / skew    362.5 / 77.4 ps       379.0 / 83.7 ps
ECO partition setup / hold    +62.0 / +4.4 ps       +47.8 / +3.5 ps
ECO flat setup / hold         +66.1 / +4.3 ps       +55.6 / +4.22 ps
deep partition setup / hold   +36.3 / +0.3 ps       +37.5 / +4.8 ps
deep top setup / hold         +195.3 / +7.0 ps      +184.2 / +1.5 ps
deep flat setup / hold        +7.0 / +5.1 ps        +50.5 / +1.74 ps
partition power, base / deep  34.37 / 64.11 mW      34.34 / 64.04 mW
block standard-cell power     30.82 mW              30.92 mW
deep standard-cell power      34.95 mW              35.19 mW
block hold and delay cells    6,278                 5,158
deep hold and delay cells     9,704                 10,262
placed cells, base block      93,193                91,491
============================= ===================== =====================

The verdicts were PASS for every configuration but ``fxr_top_eco``,
which is OPEN on the frozen check alone, the sign-off command's fault
listed in ``signoff/pending`` and tried again here with the same
result. The own checks of the three revisions were OPEN, on the listed
power and deep hold-cell goals alone.

``make release`` at f6a6bd6 (57 minutes) passed every configuration
with 29 or 30 items, except ``fxr_top_eco``, which failed on the frozen
check alone. ``make handoff`` (7 minutes 55 seconds) passed every
hand-off check. ``make release-pins`` against release 1.6's base views,
built again from 82fa690, found the top's outline and 1,282 signal pins
unchanged and the partition's outline unchanged, while 375 of its 382
signal pins moved along their edges, 368 of its 384 pins in another
order there::

   compare_lef_pins FAIL: fxr_recon, 382 signal pins, 382 shapes, 375 differences
   compare_lef_pins PASS: fxr_top, 1282 signal pins, 1282 shapes, 0 differences

CI (``.ci/run`` in a clean clone with an empty HOME) passed at e8e3f21
in 13.4 minutes, with the restart bench and its refused case.

7 Not checked
=============

- The restart bench runs one seed of the demapper's rate-word spacing
  at SPACING 1 and k = 20 on calendar A, with the new mask at k = 1 and
  k = 2 on one partition. It checks the latency at the start of RUN and
  from 20,000 to 26,000 cycles after it, not in between, and does not
  check the output rate. At k = 2 the read side leaves RUN by a breach,
  not by a misplaced overhead block, because every overhead position of
  calendar A still finds an overhead block there.
- The hold after a write of SPACING, MASK_A or MASK_B in IDLE, and after
  a return to IDLE while RATE_HOLD is 1, is not driven by a test of its
  own on the base. The ECO bench's runs drive the same register's hold
  on the ECO revision.
- No bench runs the restart case on the derivative. Its RTL is the
  base's at 1,024 blocks.
- The deep top meets hold at sign-off by 1.5 ps, and the derivative's
  flat hold is +1.74 ps. Both are met, and nothing was done to widen
  them.
- The timer's delay for inputs that switch together, which gave -14.1
  ps on the derivative's flat timing in release 1.5, was not probed
  again.
