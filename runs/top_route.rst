.. ----------------------------------------------------------------------
.. top_route.rst    Top clock tree, route, GDS merge and feed points
.. ----------------------------------------------------------------------

=========================================
Run record: top clock tree and route
=========================================

1 Run
=====

The top was built on the routed partition's views (LEF, and SS, TT and
FF Liberty written one corner a session), with the same steps as the
partition: the SRAM clocks on the register tree, timing repaired at SS
and FF with 12 ps of hold in hand, signals on M2 to M7, fill and a GDS
merged with the partition's. The tree builder takes the partitions'
insertion delay from their views (147 to 179 ps at SS) and balances the
top's registers and SRAMs to it.

2 Findings and fixes
====================

**SRAM pins.** The first detailed route left 2,959 violations, all on M4
at the pin edges of the eight deskew SRAMs. Unlike the partition's,
these pins are reached from above: the read data of the west SRAM of
each pair goes to registers east of the pair, over the SRAMs. The
router dropped an M5 via onto a track inside the pin, and its M4
enclosure touched the SRAM's own M4 rail 24 nm inside. A route of one
such net::

   NEW M5 ( 168684 25168 ) RECT ( -12 15 12 57 )
   NEW M4 ( 168684 25164 ) ( 168691 * )
   NEW M4 ( 168684 25164 ) VIA45

The floorplan now lays an M5 obstruction over the 0.1 um pin strip of
each SRAM (``keep_vias_off_sram_pins`` in ``flow/lib.tcl``), so each pin
is entered on M4 from outside the SRAM. The route then closed with no
violation, in under 10 s.

**GDS merge.** The partition's GDS brings the via cells of its own DEF.
One of them, ``VIA56_2_2_66_58``, has the same name as a via of the
top's DEF but another shape, so reading the partition over the top
would have replaced the top's vias. ``flow/stream.py`` now renames such
cells after the block before merging (11 cells of ``fxr_recon``).

**Feed points.** The bumps stand on a 25 um checkerboard from 12.5 um,
VDD and VSS alternating, so each rail is fed every 50 um along a row or
column and 35 um on the diagonal. With the M9 straps at a 20 um pitch,
half of the 16 um pads had no strap of their own net under them. The M9
pairs now stand 25 um apart, one pair under each bump column, and
``scripts/power_sources.py`` writes each pad as eight points along its
strap into the [power] table of the top's sign-off configuration (352
points a net). On the earlier grid it stops with::

   bump VSS at (12.5, 37.5) has no M9 stripe of its net under it

3 Results
=========

The top's figures after these fixes are listed below, on the RTL of
commit 74cc259: from the flow's final report, from ``signoff run
signoff/fxr_top.toml --only slack,electrical,clocks``, which times the
partitions by their views, and from the project's flat timing of both
levels on the flow's own extraction.

==================================== ============================
Figure                               Value
==================================== ============================
cells, cell area, utilization        28,795, 4,181 um2, 67.5%
SLVT share                           2.3%
overflow, router violations          0, 0
setup WNS, func SS                   +179.7 ps (sign-off), +71.5 ps (flat)
hold WNS, FF                         +7.6 ps (sign-off), +8.5 ps (flat)
insertion delay, flat, SS            360 ps
skew over both levels, flat, SS      43.9 ps
skew of the top's registers, SS      17.1 ps (sign-off)
port to partition clock pin, SS      180 ps (flat)
clock slew at the registers, TT      29.4 ps (sign-off)
static drop, flow, SS                2.6% VDD at a partition's pin, 1.4% elsewhere
==================================== ============================

The flat setup figure is the partition's own worst path; the top's
paths keep 180 ps. Sign-off passed all 77 items of the three groups.

4 Not checked
=============

The static drop of the top was not run at sign-off. The flow's own
figure puts each partition's 34.4 mW at one point, its pin, which
overstates the drop there; the 1.4% at the top's own cells is at the
slow corner's power, not the workload's. DRC and LVS of the merged GDS
were not run.
