.. ----------------------------------------------------------------------
.. eco.rst    Deferred mask switch as an ECO on the routed partition
.. ----------------------------------------------------------------------

=========================================
Run record: partition ECO
=========================================

1 Edit
======

The ECO revision defers the A/B mask switch to a multiframe boundary.
Its RTL is the patch in ``eco/``, which adds three flops (``report``,
``report_c`` and ``pending``) and the gates in front of the active
select's D input in ``u_mask_select``. ``make eco`` applied it to a copy
of the RTL, synthesized that copy with the base script and settings
(14,569 cells, 4,004 registers), and took the fan-in cones of the five
registers of ``u_mask_select`` back to registers and ports: 15 gates and
the three new flops. ``flow/fxr_recon/eco.tcl`` then copied them into
the routed base partition, ``build/fxr_recon/final.odb``, and swept the
gate that no longer had a load.

The new cells were placed with every other cell locked, and the three
new flops were made scan flops (SDFHx1, LVT), each on the clock leaf net
and scan enable of the nearest base scan flop and entered into its chain
just ahead of it. All three landed in chain 1, which grew from 1,000 to
1,003 flops. The touched nets lost their wires and were routed again
incrementally. The edit, as sign-off's frozen check counts it against
the base DEF, is summarized in the table below.

================================ ======= ================================================
Figure                           Count   Cells or nets
================================ ======= ================================================
cells added                      18      3 SDFHx1 flops, 15 gates (``eco_cell_*``)
cells removed                    1       ``_25651_`` (AO32x1, the base select's D gate)
cells resized                    0
cells moved                      0
cells added or moved             18      goal at most 150
nets rerouted                    46      38 touched by the script, the rest by the router
fillers taken out for new cells  88      of 90,756, their gaps filled by 13 new fillers
================================ ======= ================================================

The new flops sit on ``clknet_leaf_65_clk`` and ``clknet_leaf_76_clk``.
No clock buffer was added, moved or resized, and the frozen check
passed with the three flops listed as new sinks::

   pass clock_tree: 0 changes
   note: clock_tree: frozen.except allows 3 changes

The incremental route started at 15 router violations (M2 spacing) and
was clean after the second pass. The kit's LEF holds no antenna rules,
so the antenna check had nothing to find and no repair ran. The stage
took about 15 s.

2 Reset tap
===========

A trial before any commit connected the cone's reset inputs to the
``rst_n`` port net itself, because its search followed only BUF cells
and the port buffer had become a hold buffer. The new flops then missed
hold at FF by up to 7.4 ps (``rst_n`` to ``report``), and the port had a
second load beside its buffer.

The first committed run (32731fe) connected them to the net behind that
port buffer, the only buffer-driven net that its search found, because
the reset tree continues through inverters.
Repair had made that port buffer a hold buffer (HB1xp67), and the two
new loads raised its output slew from 16 to 127 ps. Every path from
``rst_n`` lost 74 ps inside the partition, and the top read the
partition's rst_n setup arc 42 ps worse::

   base:  input864/Y (HB1xp67_ASAP7_75t_L)  22.58  ...  189.17 slack (MET)
   first: input864/Y (HB1xp67_ASAP7_75t_L)  70.57  ...  114.63 slack (MET)

The search now walks the reset tree through buffers and inverters,
keeps to nets of the port's polarity that no hold buffer drives, and
takes the one whose driver is nearest to the changed registers. The
``rst_n`` path is back at 186.4 ps, and the top's worst setup path
returned from ``recon_rst_n[3]`` (127.1 ps) to the base's 169.2 ps.

3 Equivalence
=============

``make equivalence-eco`` proved the routed ECO netlist equal to the
patched RTL, with the base's equivalence recipe (reset mode, two reset
cycles, ``scan_en`` held at 0, scan outputs removed)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset

Against the unpatched RTL, the same netlist was refused
(``make equivalence-eco-case``), with the first suspect at
``u_assembler.out_block[0]``. In the clean ``make signoff`` at 4cd4037
(run record of the closure), sign-off's equiv check proved all 4,004
registers of the ECO netlist equal to the resynthesized patched RTL. Its
rtl check proved the next states of 3,816 of 4,004 registers equal to
the RTL, and 188 of 12,766 compare points rested on 20,000 random
cycles instead, with no difference in 64 random runs. At the base
partition the same run proved 3,808 of 4,001 registers, and 193 of
12,757 compare points rested on random cycles.

4 Timing
========

The setup and hold slack from ``signoff run --only slack`` on the ECO
configurations, against the same check on the base, are listed below in
ps, functional mode.

============ ============ ===== ===== ===== ===== ===== =====
Level        Run          setup hold  setup hold  setup hold
                          SS    SS    TT    TT    FF    FF
============ ============ ===== ===== ===== ===== ===== =====
fxr_recon    base         76.8  27.4  125.3 16.6  138.8 7.9
fxr_recon    ECO          76.8  26.0  125.4 16.5  139.1 7.6
fxr_top      base         169.2 20.2  295.6 11.5  338.5 8.4
fxr_top      ECO          169.2 20.2  295.6 11.5  338.5 8.4
============ ============ ===== ===== ===== ===== ===== =====

Flat timing across the ECO top and its four ECO partitions
(``make flat-timing`` on ``build/eco`` with the sign-off parasitics of
the two ECO runs above) gave 76.7 ps of setup at SS and 7.8 ps of hold
at FF, as for the base within 0.1 ps. The same run gave a clock
insertion delay of 371.0 ps and a skew of 42.6 ps, as at the base.
``make signoff`` now runs the same check on the ECO revision
(``flat-timing-eco``), with the targets (run record of the closure).

The changed registers themselves are far from both limits. On the
flow's own extraction their worst setup slack is 560.8 ps at SS and
their worst hold slack 35.9 ps at FF, so no repair was needed on the
changed logic. The ECO stage stops with an error if either goes
negative.

5 Checks run
============

The following were run on the ECO databases, each into a folder of its
own.

=================== ===========================================================
Run                 Result
=================== ===========================================================
partition, logic    frozen, equiv, rtl, structure and crossings PASS
partition, gatesim  PASS, the ECO testbench's twelve runs on the synthesized
                    and the final netlist, from three random starts and from
                    all ones, with the testbench as it stood in the working
                    tree after commit 47d45be
partition, layout   placement, routing PASS, antenna N/A (the kit has no
                    antenna rules), drc (36 of 84 windows, 0 violations), lvs,
                    grid and macros PASS
partition, timing   slack, electrical, clocks, corners, parasitics, sdc,
                    constrained and exceptions PASS
partition, size     PASS
partition, bench    PASS, twelve runs of the ECO testbench on the RTL
partition, power    34.47 mW at TT on the workload (base 34.46), static drop
                    0.248% (base 0.248%, limit 0.4%), PASS
partition, goals    cells added or moved 18 (at most 150), 5 blocks every
                    three cycles (at least 4.995), die area 7,527 um2 (at most
                    7,600), each PASS in one of these runs
top, logic          size, equiv, rtl, structure and crossings PASS
top, testbench      bench and gatesim PASS, 5 blocks every three cycles
                    (goal at least 4.995), die area 55,847 um2 (goal at most
                    56,400)
top, power          not judged: power and drop read the partition's report of
                    a whole ECO run, which does not exist yet
top, timing         slack, electrical, clocks, corners, parasitics, sdc,
                    constrained and exceptions PASS
top, layout         placement, grid, macros, routing, drc (118 of 588
                    windows, 0 violations) and lvs PASS
top, frozen         refused, since its start equals the final DEF, see 6
flat timing         PASS, see 4
xprop-eco           PASS on the patched RTL, and the active select without its
                    reset refused
scan-shift-eco      PASS at both levels, partition chains of 1,000, 1,003,
                    1,000 and 1,001 flops; the base chain list refused
compare-top-eco     equal outside the four partitions, each of which holds
                    332,509 instances against the base's 332,335; a copy with
                    one cell moved a site refused
=================== ===========================================================

6 Not checked
=============

- No whole sign-off run was made of either ECO configuration in this
  round. They were made later, in the clean sign-off (run record of the
  closure), where every check but the top's frozen one passed.
- The top's frozen check refuses a start that equals the final layout,
  and the ECO top's DEF is the base top's, byte for byte. It stands as an
  open item, and ``make compare-top-eco`` compares the two GDS in its
  place.
- The DRC deck ran on a sample of windows (36 of 84 at the partition,
  118 of 588 at the top), which need not include the new cells (x 32 to
  49 um, y 18 to 28 um of the partition). Two more draws on the
  partition passed later, and one of them held all 18 new cells (run
  record of the closure, section 6). The top's windows were not
  searched.
- LVS on this kit traces the GDS's metal to the cells' pins and
  extracts no device.
- The extraction gives one parasitic model, so one SPEF serves both
  corners, as at the base.

7 On the base of release 1.1
============================

The ECO script and patches were applied unchanged to the recovered base
of release 1.1 (run record of the recovery). The ECO partition's figures
on both bases are listed below, from ``make eco`` and from sign-off runs
of the ECO partition with ``--record`` on the layouts that the clean
sign-off of release 1.1 rebuilt.

================================= =============== ===============
Figure                            Base of 1.0     Base of 1.1
================================= =============== ===============
Cells added                       18              18
Cells removed                     1               2
Cells moved                       0               0
Nets rerouted (frozen check)      47              39
Setup slack, sign-off             +76.8 ps        +82.0 ps
Hold slack, sign-off              +7.6 ps         +3.8 ps
Placed cells                      17,976          16,646
================================= =============== ===============

On the new base the swept cone holds a second cell, the inverter that
the base's repair had put on one input of the old next-state gate
(``rebuffer35``). It fed only that gate, so it lost its last load with
it. The frozen table now keeps placement, so the check shows that no
base cell moved, and both removed cells are listed under ``except``
with their reason.
