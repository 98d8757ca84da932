.. ----------------------------------------------------------------------
.. recovery.rst    Hold-cell, buffer and power recovery for release 1.1
.. ----------------------------------------------------------------------

=========================================
Run record: recovery for release 1.1
=========================================

1 Cause
=======

The map of release 1.0 (run record of the map of layout cells at 1.0)
showed three causes behind the 13,126 hold and delay cells and the top's
4,036 repair buffers. Hold repair padded every end under a 12 ps margin,
and by default also ends that already met it, at the clock stage on
placement estimates and again at global route. The macros were clocked
with their registers, so their write data failed hold by up to 19.4 ps.
At the top, timing-driven placement kept 3,361 buffers from repair
passes that ran while the cells still overlapped, and the router's
crosstalk cures added 670 more on nets over the partitions.

2 Fixes
=======

Each fix was judged at global route on a trial build of both levels,
then by ``signoff run --only slack,power`` on the routed trial. The
changes that were kept are listed below.

================================== ==============================================================
Change                             Where
================================== ==============================================================
Hold repaired once, at global      ``flow/LEVEL/clock.tcl``, ``flow/LEVEL/global.tcl``
route, with 8 ps in hand
Only the failing ends padded       the hold repair hook (tools README, section 4)
Macros clocked about one tree      ``flow/sram_clocks.tcl`` (plan, section 8.3; design review,
level early                        section 4)
Top placement keeps no early       ``flow/fxr_top/place.tcl``
buffers
No crosstalk cures at the top      the repair scope hook, sourced by ``flow/fxr_top/setup.tcl``
Partition placement priced for     the power hook, sourced by ``flow/fxr_recon/setup.tcl``
power
Top scan chains' inputs repaired   ``flow/fxr_top/global.tcl`` (section 6)
with 12 ps more hold
================================== ==============================================================

The 8 ps margin is the loss that release 1.0 showed from the repair's
target to sign-off (4.1 ps at the partition) and on to flat timing
(0.1 ps), with about 4 ps in hand. It is not cut further, because the
trials lost up to 8.4 ps on one top port path (section 4).

3 Trials
========

The trials are listed below in the order they were run. Hold and delay
cells and repair buffers come from ``scripts/cell_classes.py`` on the
routed DEF, the slack from sign-off's slack check (setup / hold, ps) and
the standard-cell power from its power check, sign-off power less macro
power. A dash marks a figure that was not measured.

============ ============================================== ============ ======= ============= ============ ===========
Trial        Change from the row above                      Hold cells   Top     Partition     Top          Block power
                                                            (partition,  repair  slack         slack        (mW)
                                                            top)         buffers
============ ============================================== ============ ======= ============= ============ ===========
1.0          release 1.0 (4cd4037)                          2,271, 4,042 4,036   +76.8 / +7.9  +169.2 /     31.67
                                                                                               +8.4
A            hold at global route only, 8 ps, macros early, 1,262, 3,018 455     +88.4 / +6.4  -            -
             no early or crosstalk buffers at the top
B            only failing ends padded                       878, 1,028   448     +75.2 / +6.2  +201.5 /     30.69
                                                                                               +4.1
C            B with power recovery by sizing on global      875, 1,275   478     +45.9 / +5.7  +105.5 /     30.60
             routes                                                                            +4.9
D            C with placement priced for power at both      986, 1,154   521     +82.4 / +3.8  +105.1 /     30.05
             levels                                                                            +6.8
E            B with placement priced for power at both      986, 785     469     +82.0 / +3.8  +253.7 /     30.09
             levels                                                                            -0.4
F            B with placement priced for power in the       986, 1,328   448     +82.0 / +3.8  +212.8 /     30.31
             partition alone                                                                   +5.3
============ ============================================== ============ ======= ============= ============ ===========

Trial A still padded ends that met hold. The top's repair log showed it
stuck for eleven passes on one ring input at -2.9 ps while it inserted
about 2,100 cells elsewhere, one of them on an end that met hold by
22.8 ps. Trial B padded only the failing ends and met every count goal.
Power recovery by sizing (C) gave 0.03 mW in the partition for 29 ps of
setup and nothing at the top, so it was dropped. Placement priced for
power took 0.16 mW off each partition (D, E) and nothing off the top,
where trial E missed hold by 0.4 ps on the path from ``scan_in[16]`` to
a ring-stop register. That path read 8.4 ps worse at sign-off than at
the repair, since the priced placement had moved the port registers'
mean clock arrival, to which the port budgets refer. Trial F keeps it in
the partition alone. With the margin on the top's scan inputs of
section 6, it is the layout of release 1.1.

4 Power
=======

The block's standard-cell power goal of 28.5 mW was missed by three
different attempts: the removal of hold cells and buffers (B, 30.69 mW),
power recovery by sizing (C, 30.60 mW) and placement priced for power
(D, 30.05 mW, the best figure). Release 1.1 stands at 30.31 mW (F). The
standard-cell power of the partition by class is listed below, in mW,
from the sign-off power runs.

============== ======== ========
Class          1.0      trial B
============== ======== ========
sequential     2.880    2.906
clock tree     1.523    1.525
other logic    0.762    0.863
hold and delay 0.222    0.033
repair buffers 0.180    0.177
port buffers   0.151    0.166
all            5.718    5.670
============== ======== ========

The flops and the clock tree take 4.4 mW of each partition's 5.7 mW and
5.7 mW of the top's 8.0 mW, and layout changes neither much. Each flop's
clock pin costs the same energy every cycle (the kit's LVT scan flop,
about 0.25 fJ a rising edge at 20 to 40 ps of slew), and the wide enables are
gated already. The hold cells took only 0.22 mW a level, because they
sit on shift paths that toggle with one flop. Where buffers were
removed, the wires that they drove stayed, and their power moved to the
gates that now drive them (other logic rose by 0.10 mW in the
partition). A lower figure needs fewer clocked flops or more clock
gating, which is a change of the RTL, frozen for this release.

5 Cells by class
================

The placed cells of both levels by class are listed below for both
releases, from ``scripts/cell_classes.py`` on the routed DEF files of the
clean sign-off runs of both releases (4cd4037 and 589a962). Fill, taps, end caps and
macros are left out, as in sign-off's placed count.

======================= ========== ========== ========== ==========
Class                   Partition  Partition  Top 1.0    Top 1.1
                        1.0        1.1
======================= ========== ========== ========== ==========
clock tree              295        254        621        523
sequential              4,001      4,001      5,487      5,487
hold and delay          2,271      986        4,042      1,325
repair and ports        749        743        5,299      1,728
repair remapped         93         76         8          53
tie cells               256        256        516        516
combinational           10,294     10,314     12,758     12,740
placed (sign-off count) 17,959     16,630     28,731     22,372
======================= ========== ========== ========== ==========

The top's repair and port buffers of release 1.1 are 1,280 port
buffers and 448 repair buffers. The top synthesizes against the
partition's timing views, which changed, so it came to 18,357 cells
(18,321 at release 1.0).

6 Release runs
==============

The layout of trial F was committed as c93ec10 and run whole from clean
clones: ``make signoff SIGNOFF_FLAGS=--record`` in one, the release bars
in the other. Every sign-off configuration gave the verdict that it gave
at release 1.0, but flat timing of both revisions failed hold by 3.8 ps
at FF::

   fault func.FF: hold slack -3.8 ps
   FLAT TIMING FAIL: 2 faults

The path runs from ``scan_in[16]`` to the first flop of its chain. Flat
timing takes the port budgets from the mean clock arrival over the
registers of both levels, and at FF that mean lay about 12 ps before
the top's own, whose registers the recovered top clocks later against
the partitions (flat skew 89.6 ps at SS, from 42.6 ps). The same path
read +8.5 ps in the top's own timing. The top's repair now takes the
minimum input delay of its three scan chains' inputs 12 ps lower
(commit 589a962). The top's hold cells went from 1,328 to 1,325, and
those paths read +23.7 ps in the top's timing at route.

The clones were brought to commit 589a962, and only the top's stages
were built again (22,372 cells). The four sign-off runs of
``make signoff`` then ran with ``--record`` in the first clone, the
partitions side by side and then the tops, followed by ``make checks``,
``make checks-eco`` and ``make handoff``. The release bars ran on the
four configurations in the second clone in the same order. The results
are listed below.

=============== ============================================== ========= ======= ======================
Configuration   make signoff SIGNOFF_FLAGS=--record            Wall time Peak    --release
=============== ============================================== ========= ======= ======================
fxr_recon       SIGNOFF PASS, 28 passed                        23 min    3.4 GB  SIGNOFF PASS, 29
                                                                                 passed
fxr_top         SIGNOFF PASS, 29 passed                        37 min    6.7 GB  SIGNOFF PASS, 30
                                                                                 passed
fxr_recon_eco   SIGNOFF PASS, 29 passed                        26 min    3.7 GB  SIGNOFF PASS, 30
                                                                                 passed
fxr_top_eco     SIGNOFF OPEN, 29 passed, frozen open           40 min    6.5 GB  SIGNOFF FAIL, 30
                                                                                 passed, frozen failed
=============== ============================================== ========= ======= ======================

The figures of each level in that run are listed below, from the
sign-off reports and the own checks (base revision; the ECO revision's
are within 0.1 ps and 0.02 mW of them, with 16,646 partition cells).

=================================== ============ ============ ============
Figure                              Partition    Top          Flat
=================================== ============ ============ ============
Setup slack, SS                     +82.0 ps     +212.8 ps    +81.9 ps
Hold slack, worst corner            +3.8 ps      +5.6 ps      +3.4 ps
Insertion delay, SS                                           397.0 ps
Skew, SS, registers and SRAMs                                 89.9 ps
Placed cells                        16,630       22,372       88,892
Hold and delay cells                986          1,325        5,269
Standard-cell power                 5.51 mW      8.26 mW      30.31 mW
Static drop, VDD                    0.25%        1.48%
=================================== ============ ============ ============

The own checks of ``make checks`` and ``make checks-eco`` passed but the
targets check, which failed on the power goal alone::

   block standard-cell power           30.31 mW (4 x 5.51 + 8.26)                  at most 28.5 mW               FAIL
   CHECK TARGETS FAIL: 17 items, 1 failed or missing

Because make stops a target at its first failing step, ``make checks``
and ``make checks-eco`` ended at the targets check, and the four-state
simulation, the scan shift simulation and the comparison of the two top
GDS files were run after them by their own targets in the same clone
(``make xprop scan-shift``, ``make xprop-eco scan-shift-eco
compare-top-eco``). ``make handoff`` wrote both revisions' views, and
every stand-alone SDC matched the project's constraints within 0.00 ps.

7 Not checked
=============

The trials were judged by the slack and power checks alone. Their other
sign-off checks ran only on the layout of release 1.1. Trial A's top was
not signed off. The trials' power figures use the sign-off power run of
each level alone. The standard-cell power of the top does not depend on
that choice, since it is the top's power less its macros and partitions.
