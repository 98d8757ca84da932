.. ----------------------------------------------------------------------
.. release_1_6.rst    Locator and ECO mends after layout, release 1.6
.. ----------------------------------------------------------------------

===========================================================
Run record: locator and ECO mends after layout, release 1.6
===========================================================

1 Faults
========

Two faults were found in the design after its layout, and release 1.6
mends both.

The overhead locator took a block with SF = 1 and OMF = 0 as a
multiframe start when the last block with SF = 1 that it had found had
OMF = 1, however far back that block lay. With SF lost on the first
overhead block of three multiframes in a row, the first block of frame
1 passed that test twice, multiframe lock was set on frame 1, and the
top aligned the group with one instance eight overhead positions away
from the others. Both lanes now read OMF from the expected position
eight positions earlier, the first overhead block of the previous
frame, whatever its SF bit (interface specification, section 4.2). The
change is in the base RTL, so it reaches all three revisions.

In the ECO revision a restart that took a pending switch judged the
latency with the old mask's ratio, and took the switch at the MF_NEXT
ahead of the first block of RUN. RUN then began at 256 x R_new / R_old
positions, and the increment made from the last rate word and the old
ratio was held into RUN until the next rate word. The patch now takes a
pending switch at once in IDLE and holds the read side there, through
the RECENTRE pulse register, until the divider has the new ratio and a
rate word has followed the switch (interface specification, section
8.1).

2 Tests
=======

Both faults have a test of the project's own that fails on the old
design and passes on the mended one, and CI runs them.

The tests are listed below.

================================ =============================================== ===============================
Test                             Input                                           Old design
================================ =============================================== ===============================
``make locator-bench``           the top with four partitions at SPACING 1 and   refused in all three runs
                                 k = 20: SF lost at three multiframe starts in   (``make locator-case``):
                                 lock, and at two starts after a core reset,     overhead index 8 marked as a
                                 before and after index sync                     start, MF_LOCK set while SF is
                                                                                 missing
``make eco-bench-restart``       ECO runs ``start_late``, ``start_rate`` and     refused (``take_boundary``
                                 ``restart_b`` at SPACING 2: a start on          case): RUN began at 472
                                 calendar B without and with an early rate word, positions at (20, 11) and at
                                 and restarts that take a pending switch         2,309 at (13, 1)
================================ =============================================== ===============================

3 Layout
========

The locator adds eight flops and their gates to each partition, so the
base netlist changes after its freeze and every level of the three
revisions was laid out again from the RTL.

The first layout took the partition's outline from the larger netlist
as before. Its core came out 0.378 um wider (130.086 um), the second
SRAM pair moved 0.18 um east, and an M5 track then ran over the pins of
both its macros. The router left 811 violations on their pin edges::

   Violations left: 399 Metal Spacing, 260 Lef58 spacing and keep-out,
   73 Short, 65 Corner Spacing, 12 Cut Spacing on M4 to M6, at x = 76
   and 93 um.

Both partitions now keep the cores of their first releases (129.708 x
51.84 um base, 163.566 x 64.26 um deep), so their outlines, the SRAMs'
places and the tops' outlines and pins stay as released. The floorplan
stops if a kept core is more than a point off 54%. The base partition
fills 54.2% of its core. The partition's pins keep their edges and
order, but the pin placer spaces them by the netlist, and ``make
release-pins`` against release 1.5's base views (built again from
7502776 on this machine) found 378 of the partition's 382 signal pins
moved along their edges and none of the top's 1,282.

The new placement of the base partition gave 979 failing hold ends at
global route, against 861 in release 1.5, and the repair with 8 ps in
hand took 1,151 hold cells in each partition, 6,548 for the block with
the top's 1,944, against the goal of 6,500. Three layouts of the base
were judged, as listed below (flat timing of ``make checks`` on
sign-off's parasitics).

============================ ============ ========= ========== ===========
Hold margin, partition / top Partition    Top       Block      Flat skew
============================ ============ ========= ========== ===========
8 / 10 ps                    1,151        1,944     6,548      77.8 ps
7 / 10 ps                    1,063        2,224     6,476      103.8 ps
8 / 9 ps (release)           1,151        1,674     6,278      77.4 ps
============================ ============ ========= ========== ===========

With 7 ps in the partition, sign-off read +3.0 ps of hold there, but the
top's tree, built on the changed partition views, reached the deskew
sideband registers 35 ps later (flat insertion 396.9 ps), and flat skew
read 103.8 ps against the limit of 100 ps, from a top sideband register
at 396.9 ps to a partition SRAM's write clock at 293.2 ps. The top's
hold repair comes after its tree, so the release keeps the partition at
8 ps, whose views give back the first tree, and repairs the top with 9
ps instead of 10. The top's worst hold end at sign-off then reads +6.2
ps (+7.0 ps at 10 ps).

The spare groups of the top depend on the placement: the layouts on the
8 ps partition leave three rows uncovered by the lattice and take 57
groups, and the one on the 7 ps partition took 56. The plan's count is
now 57 (design plan, section 7.3).

4 ECO
=====

The ECO maps the cones of the five registers of ``fxr_mask_select`` and
of the RECENTRE pulse onto the spares of the routed base partition (53
gates, 48 after dropping repeats and inverter pairs) and binds them in
nine groups, with 3 spare flops, as listed below from the ECO stage's
report. The first form of the mend held the read side's record and
start in ``fxr_centre`` itself; its cones, which took in the multiframe
start predictor, came to 147 gates, so the hold was moved onto the
RECENTRE register, whose loads are exactly the read side's stop, record
and start.

================================ ================= =====================
Figure                           Release 1.5       Release 1.6
================================ ================= =====================
spare gates and flops used       19 and 3          48 and 3
groups used                      4                 9
cells added or moved             0                 0
gates retired                    1                 2
nets rerouted, by the stage      38                95
setup at SS into changed regs    586.0 ps          312.6 ps
hold at FF into changed regs     36.7 ps           37.9 ps
================================ ================= =====================

5 Sign-off
==========

The six sign-off runs of the release (``SIGNOFF_FLAGS=--record``, one
working build) and the own checks gave the figures below, against the
release 1.5 run of 13ef65e. Power is sign-off's at TT, and the ECO top's
figures are the base top's database timed with the ECO partition.

============================= ===================== =====================
Figure                        Release 1.5           Release 1.6
============================= ===================== =====================
base partition setup / hold   +37.0 / +5.1 ps       +61.8 / +4.9 ps
base top setup / hold         +214.3 / +5.6 ps      +222.3 / +6.2 ps
base flat setup / hold        +86.8 / +2.9 ps       +67.4 / +4.9 ps
base flat insertion / skew    375.9 / 69.4 ps       362.5 / 77.4 ps
ECO partition setup / hold    +37.5 / +5.1 ps       +62.0 / +4.4 ps
ECO flat setup / hold         +87.1 / +2.9 ps       +66.1 / +4.3 ps
deep partition setup / hold   +34.8 / +2.9 ps       +36.3 / +0.3 ps
deep top setup / hold         +163.1 / +7.8 ps      +195.3 / +7.0 ps
deep flat setup / hold        -14.1 / +5.6 ps       +7.0 / +5.1 ps
partition power, base / deep  34.29 / 64.23 mW      34.37 / 64.11 mW
block standard-cell power     30.68 mW              30.82 mW
deep standard-cell power      35.52 mW              34.95 mW
block hold and delay cells    5,752                 6,278
deep hold and delay cells     9,309                 9,704
placed cells, base block      91,970                93,193
============================= ===================== =====================

The verdicts were PASS for every configuration but ``fxr_top_eco``,
which is OPEN on the frozen check alone, the sign-off command's fault
listed in ``signoff/pending`` and tried again here with the same
result. The own checks of the three revisions were OPEN, on the listed
power and deep hold-cell goals alone.

``make release`` at 82fa690 (63 minutes) passed every configuration
with 29 or 30 items, except ``fxr_top_eco``, which failed on the frozen
check alone. ``make handoff`` (7 minutes 27 seconds) passed every
hand-off check. CI (``.ci/run`` in a clean clone with an empty HOME)
passed at de2c9ee in 23.7 minutes beside the sign-off runs and at
83e1457 in 16.9 minutes.

6 Not checked
=============

- The ECO's IDLE take is read from STATUS about 300 cycles after a
  breach or a misplaced block, and the cycle rules of the interface
  specification, section 8.2, for a switch pending in IDLE are not
  checked cycle by cycle.
- The read side's wait for a rate word after a switch taken in RUN and a
  return to IDLE before that word (interface specification, section
  8.1) is driven by the ECO bench's ``empty`` run, which checks neither
  outcome.
- The locator bench runs at SPACING 1 and k = 20 alone, with one
  instance losing SF and one skew, and reads STATUS about every 90 ns.
- The deep partition's worst hold end reads +0.3 ps at sign-off (an
  input, ``dmp_rate[10]``, at FF), against +2.9 ps in release 1.5. It is
  met, and nothing was done to widen it.
- The flat timing of the derivative passes in this run (+7.0 ps of
  setup). The timer's delay for inputs that switch together, which gave
  -14.1 ps on the phase generator's adders in release 1.5, was not
  probed again, so whether it still applies to that path is not known.
