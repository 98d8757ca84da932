.. ----------------------------------------------------------------------
.. spares.rst    Spare cells for release 1.2
.. ----------------------------------------------------------------------

====================================
Run record: spare cells, release 1.2
====================================

1 Change
========

Release 1.2 places groups of spare cells at both levels of the base
revision (plan, section 7.3), so that a later functional change can be
made in metal alone. Each group holds 19 cells: 14 gates and a hold cell
tied low, two scan flops on the clock tree and in the chains, and a
spare tie-high. The placement stage puts 17 groups in the partition and
56 at the top, after the first global placement, on a lattice over the
rows within 15 um of a register. The RTL, the testbench and the
constraints are those of release 1.1.

2 Trials
========

The trials ran the flow from synthesis on the release 1.1 floorplans.
Each was judged by the flow's own reports at each stage and by flat
timing, the fifth by the four sign-off runs and the own checks, and the
sixth by a whole clean run. The causes and fixes are
listed below.

========================================= =========================================== ===========================
Trial                                     Result                                      Fix
========================================= =========================================== ===========================
First mix (15 cells), 9 um pin bands      the partition channel between the macro     pin band from the hold
                                          pairs held 467 registers 38 um from the     cells' need, 4 um
                                          nearest group
Bands of 4 um, every row point covered    79 groups at the top, 12 of them in the     rows count only within
                                          west margin, which has no register          15 um of a register
Groups on rows near registers             partition skew 99.6 ps in the flow: one     SRAM feed moves down a net
                                          SRAM came 99.6 ps ahead of the latest       while more than 75 ps ahead
                                          register                                    (plan, section 8.3)
Review of the spare plan (design review,  mix too small for two enables, no hold      19-cell mix, a ring_clk
section 5)                                cell, no ring_clk flop                      group, placement checks
Full sign-off of both revisions           flat hold -2.9 ps at FF on ``scan_in[17]``  24 ps in place of 12 on the
                                          into a spare flop, the first of chain 17    top chains' inputs at
                                                                                      repair
Clean release run of 958097a              every check passed, but 607 of the top's    top pins placed from the
                                          pins moved against release 1.1              1.1 pin order
Top pins from the 1.1 pin order           flat hold +2.3 ps on a top SRAM's write     top hold repaired with 10
                                          data, 5.7 ps below the repair's 8 ps        ps in hand
========================================= =========================================== ===========================

The spare flops reshaped the partition's tree. The SRAM whose nearest
leaf lay on a shallow branch was fed from the tree's first level and led
the latest register by 99.6 ps in the routed partition, against 79.9 ps
for the earliest SRAM in release 1.1. With the feed moved one net down,
the partition's skew is 78.8 ps in the flow's report of the release
run.

The top's flat failure was the one seen in release 1.1 in another form.
Flat timing takes the port budgets from the mean arrival over the
registers of both levels, which at FF lay about 19 ps before the top's
own, and the first flop of chain 17 is now a spare flop clocked late
at the south end of the east column::

   Startpoint: scan_in[17] (input port clocked by clk)
   Endpoint: spare_06_sdfhx1_0 (rising edge-triggered flip-flop clocked by clk)
        -2.93   slack (VIOLATED)

The top's repair now takes the three chains' minimum input delay 24 ps
lower (12 ps in release 1.1), and flat hold is +3.2 ps on the trial
build.

The clean run of commit 958097a then passed every sign-off and own
check, but the comparison with release 1.1's hand-off (``make
release-pins``) found 552 pin shapes of the top moved, and its pin order
differed in 607 pins::

   compare_lef_pins PASS: fxr_recon, 382 signal pins, 382 shapes, 0 differences
   compare_lef_pins FAIL: fxr_top, 1282 signal pins, 1282 shapes, 552 differences

The top synthesizes against the partition's timing views, which the
spare cells changed, and the pin placer placed the top's pins anew on
the changed netlist. The top now places every pin from
``constraints/fxr_top.pins.txt``, the pin order of release 1.1's final
DEF. On that layout flat hold fell to +2.3 ps, on the write data of a
top SRAM whose feed had moved down the tree under the skew rule::

   u_deskew_0.in_block[105]$_DFF_P_/CLK    186.04
   u_deskew_0.u_sram_odd.u_macro/wclk      203.42
   2.30   slack (MET)

That path lost 5.7 ps from the repair's 8 ps target to flat timing, so
the top now repairs hold with 10 ps in hand (the partition keeps 8 ps).
Flat hold on the trial was +4.1 ps in the flow's own extraction, with
1,984 hold cells at the top against 1,515 in the 958097a run. The
figures of the 958097a run are not those of the release.

3 Release run
=============

The layout with the top's pins from release 1.1's pin order was
committed as 202872d and run from one clean checkout with an empty
``build/``: ``make signoff SIGNOFF_FLAGS=--record``, then ``make
release`` and ``make handoff`` in the same checkout. ``make signoff``
built both revisions from the RTL, ran the four sign-off runs (the
partitions side by side, then the tops) and the own checks of both
revisions, and ended with zero. The results are listed below.

=============== ============================================== ========= ======= ======================
Configuration   make signoff SIGNOFF_FLAGS=--record            Wall time Peak    --release
=============== ============================================== ========= ======= ======================
fxr_recon       SIGNOFF PASS, 28 passed                        12 min    3.6 GB  SIGNOFF PASS, 29
                                                                                 passed
fxr_top         SIGNOFF PASS, 29 passed                        34 min    7.2 GB  SIGNOFF PASS, 30
                                                                                 passed
fxr_recon_eco   SIGNOFF PASS, 29 passed                        13 min    4.5 GB  SIGNOFF PASS, 30
                                                                                 passed
fxr_top_eco     SIGNOFF OPEN, 29 passed, frozen open           37 min    7.5 GB  SIGNOFF FAIL, 30
                                                                                 passed, frozen failed
=============== ============================================== ========= ======= ======================

The ECO top's frozen check refused its start again at version 1.6d::

   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself

The figures of each level are listed below, from the sign-off reports
and the own checks of the base revision, with release 1.1 beside them.
The ECO revision's figures are within 2 ps and 0.01 mW of the base's
(partition setup +35.1 ps, 16,985 partition cells).

=================================== ============ ============ ============ ============
Figure                              Partition    Top          Flat         Block
=================================== ============ ============ ============ ============
Setup slack, SS, 1.1                +82.0 ps     +212.8 ps    +81.9 ps
Setup slack, SS, 1.2                +37.0 ps     +214.3 ps    +86.8 ps
Hold slack, worst corner, 1.1       +3.8 ps      +5.6 ps      +3.4 ps
Hold slack, worst corner, 1.2       +5.1 ps      +5.6 ps      +2.9 ps
Insertion delay, SS, 1.1                                      397.0 ps
Insertion delay, SS, 1.2                                      375.9 ps
Skew, SS, 1.1                                                 89.9 ps
Skew, SS, 1.2                                                 69.4 ps
Static drop, VDD, 1.1               0.25%        1.48%
Static drop, VDD, 1.2               0.25%        1.48%
Standard-cell power, 1.1            5.51 mW      8.26 mW                   30.31 mW
Standard-cell power, 1.2            5.55 mW      8.48 mW                   30.68 mW
Placed cells, 1.2                   16,968       24,098                    91,970
Spare groups, 1.2                   17           56                        124
Register to group, largest, 1.2     13.4 um      14.0 um
=================================== ============ ============ ============ ============

The partition's worst setup path is now its ``scan_out[0]`` output in
functional mode. The last flop of chain 0 changed, and the port buffer
became a delay cell at hold repair, which drives the wire to the pin in
101 ps::

   u_ebuf.bank_wdata[1][60]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   0.2166
   output950/Y (HB1xp67_ASAP7_75t_L)                           0.3169
   scan_out[0] (out)                                           0.3184
   0.0370   slack (MET)

Flat timing, where that pin feeds the next chain, reads +86.8 ps. The
worst hold paths are a sideband shift path in the partition (+5.1 ps),
and in flat timing the write data of a top SRAM (+2.9 ps), 0.5 ps
below release 1.1's flat figure::

   u_deskew_2.in_block[95]$_DFF_P_/CLK    179.87
   u_deskew_2.u_sram_odd.u_macro/wclk     206.03
   2.92   slack (MET)

That SRAM is clocked after its register, since the skew rule moved its
feed down the tree. The 10 ps repair margin lifted the path from +2.3
ps in the flow's own extraction to +4.1 ps, and sign-off's extraction
reads it 1.2 ps lower. No worst path passes through a spare cell. The
partition's worst path in flat timing is the sideband shift path at
+5.1 ps, against +3.4 ps flat in release 1.1.

The own checks gave the summaries below (base, then ECO revision)::

   flat-timing                  PASS        setup WNS 86.80 ps, hold WNS 2.92 ps, insertion 375.87 ps, skew 69.37 ps
   check-targets                OPEN        23 items, 20 pass, 1 missed, 1 reported, 1 not judged
     block standard-cell power  OPEN        30.68 mW (4 x 5.55 + 8.48), limit at most 28.5 mW; pending block_standard_cell_power
   xprop                        PASS        5275 core and 561 ring samples and 66 register reads, nothing unknown
   scan-shift                   PASS        fxr_recon: 4 chains, 1265 cycles, longest chain 1009; fxr_top: 20 chains, 2063 cycles, longest chain 1807
   CHECKS OPEN: 4 checks, 3 pass, 1 open
   CHECKS OPEN: 5 checks, 4 pass, 1 open

``make handoff`` wrote both revisions' views, and every stand-alone SDC
matched the project's constraints within 0.00 ps at both levels, in
both modes and at every corner. ``make release-pins`` then compared
each level's LEF view with release 1.1's hand-off (589a962)::

   compare_lef_pins PASS: fxr_recon, 382 signal pins, 382 shapes, 0 differences
   compare_lef_pins PASS: fxr_top, 1282 signal pins, 1282 shapes, 0 differences

The pin orders of both levels equal release 1.1's as well (384 and
1,284 pins with the supplies), and ``make handoff-cases`` refused a LEF
view with the clock pin moved, by the release comparison too.

4 Cells by class
================

The placed cells of both levels by class are listed below for both
releases, from ``scripts/cell_classes.py`` on the routed DEF files of
the clean runs of both releases. Fill, taps, end caps and macros are
left out, as in sign-off's placed count.

======================= ============= ============= ========== ==========
Class                   Partition 1.1 Partition 1.2 Top 1.1    Top 1.2
======================= ============= ============= ========== ==========
spare cells             0             323           0          1,064
clock tree              254           272           523        567
sequential              4,001         4,001         5,487      5,487
hold and delay          986           942           1,325      1,984
repair and ports        743           779           1,728      1,709
repair remapped         76            41            53         24
tie cells               256           256           516        516
combinational           10,314        10,354        12,740     12,747
placed (sign-off count) 16,630        16,968        22,372     24,098
======================= ============= ============= ========== ==========

The spare flops are counted as spare cells, not as sequential cells.
The top's hold cells rose by 659. Its SRAM feeds moved down the tree
under the skew rule, which shortens their lead over the registers that
write them, its chains gained 112 flops, and it repairs with 10 ps in
hand. The block's hold and delay cells are 5,752, within the recovery
goal of 6,500.

5 Not checked
=============

- The spare cells were not used in any change. That a metal-only change
  can be built from them, and that sign-off's frozen check with
  ``base_layers`` accepts one, is for the change that uses them.
- The spare gates' open outputs and tied inputs were not simulated
  beyond sign-off's gate simulation and the scan shift check, which
  shifts through the spare flops.
- The power of the spare flops was not split out of the sign-off power
  runs. The 0.37 mW rise of the block's standard-cell power holds them,
  the clock tree that reaches them and the top's added hold cells.
- Three trials were judged by the flow's own reports and not signed off.
  The placement script's counts rest on the first global placement, so
  a change of the netlist or floorplan can change them. The targets
  check then fails until the plan's counts are renewed.
