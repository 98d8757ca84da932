.. ----------------------------------------------------------------------
.. top_power_grid.rst    Static drop of the routed top
.. ----------------------------------------------------------------------

=========================================
Run record: top power grid
=========================================

1 Cause
=======

The top's first full sign-off run on the routed database failed only
the static drop, which is held to the top's 1.6% share of the 2% limit.
The top draws 204.2 mW at the typical corner, 34.46 mW of it in each
partition::

   fail drop/VDD: 5.5376 % (at most 1.6), 38.8 mV at u_recon_3 (83.43, 241.197)
   fail drop/VSS: 5.2191 % (at most 1.6), 36.5 mV at u_recon_0 (83.43, 39.933)

The worst node of each partition lies at its centre column, x = 83.43
(u_recon_0 to u_recon_3 read 0.6649, 0.6680, 0.6655 and 0.6612 V on
VDD). The current map shows how sign-off loads a partition: its whole
49.2 mA leaves that node on all ten M6 pins of the net at x = 83.43, 2.6
to 6.9 mA a pin, and nothing enters the pins anywhere else. From there
the current ran up to 5.8 um along each 0.288 um pin to the nearest M7
crossings (77.644 and 88.444 for VDD, since M7 stood 10.8 um apart) and
then up to 10 um along those two M7 straps to M8, which stood 20 um
apart. Current times resistance along that path, at the flow's layer
resistances (about 0.4 ohm a square on M6 and M7), gives about 18 mV in
the M6 pins and 16 mV in M7, which leaves under 5 mV for M8, M9 and the
vias.

The top's own cells exceeded the share as well: 8,384 supply pins lay
below 0.6888 V, the worst at the deskew SRAMs (0.6803 V, 2.8%). Along
the row at y = 256.77 beside the SRAM column the voltage fell smoothly
from 0.6912 to 0.6869 V over several M5 straps, with no step at the
5.4 um strap pitch, so the rails and their via stacks were not the
cause. The drop lay in the M6 run to the
M7 crossing, the M7 run to M8 and the 10 um M8 run to the VDD straps of
M9, which stand at x = 164.1 and 189.1 around the SRAM column.

2 Fixes
=======

Three grids were built with ``make final-fxr_top`` (the whole top flow
on the unchanged partition views) and each judged with ``signoff run
signoff/fxr_top.toml --only power,ir``. The M9 straps did not move, so
``scripts/power_sources.py`` gives the same 352 feed points a net and
the [power] table stands.

1. M7 at 5.4 um and M8 at 10 um in the core. This halves the M6 run on
   the partitions' pins and the M7 run up to M8, and doubles M8.
2. M8 at 5 um, narrowed to 1.4 um so that the pairs keep the 1 um
   spacing of wide M8. The current map of the first grid put the rest of
   the partitions' drop in the M7 run up to M8 and the M8 run across to
   M9.
3. M7 at 2.7 um over the partitions only, in their macro grid, with M7
   joined to M8 there. In the second grid 68% of a partition's VSS
   current (33.5 mA of 49.2) ran 1.43 um along the pins to the VSS
   strap at x = 82.0. A first build of this grid counted the offset
   from the die, not from the partition's corner, which left the core's
   M7 stubs in the channels 0.216 um off the partition's straps. The
   offset was set to 3.484 before sign-off, so every other strap
   continues a core strap.

M7 stays at 5.4 um outside the partitions because the top's signals
use it (25,200 um of M7 wire, 19,200 um of it over the partitions).

3 Results
=========

The worst drop of each net and the top's own worst pins are listed below
for each grid. The first row comes from the full sign-off run, the
others from ``--only power,ir`` on each grid's build.

================================ ================== ================== =============
Grid                             VDD worst          VSS worst          Top's pins
================================ ================== ================== =============
M7 10.8, M8 20 (first run)       5.54%, u_recon_3   5.22%, u_recon_0   8,384 low
M7 5.4, M8 10                    2.27%, u_recon_3   2.26%, u_recon_1   none low
M7 5.4, M8 5                     1.58%, u_recon_2   1.83%, u_recon_1   none low
M7 2.7 over partitions (final)   1.49%, u_recon_2   1.32%, u_recon_2   none low
================================ ================== ================== =============

"Low" counts the pins of the top's own cells and SRAMs beyond 1.6%. In
the final grid the worst of them is the odd SRAM of ``u_deskew_1`` at
9.1 mV on VDD (1.31%), and the worst on VSS is the odd SRAM of
``u_deskew_3`` at 8.7 mV. Sign-off reads::

   pass drop/VDD: 1.4896 % (at most 1.6), 10.4 mV at u_recon_2 (83.43, 174.237)
   pass drop/VSS: 1.3189 % (at most 1.6), 9.23 mV at u_recon_2 (83.43, 173.853)

The flow's final report of the last build gives 28,731 cells, 67.5%
utilization, setup WNS +170.4 ps at SS and hold WNS +8.5 ps at FF, and
the router left no violation.

The final build was also run through ``--only slack,routing``, which
passed all 48 timing items (setup slack +169.2 ps, hold +8.4 ps) and all
6 routing items, with about 175,500 um of signal wire.

4 Sign-off's load of a partition
================================

The drop that sign-off reports at each partition rests on charging the
partition's whole current at one column of its pins. In the final grid
34.2 mA of u_recon_2's 49.2 mA on VDD enters the one M7 strap at
x = 83.044, 0.386 um from that column, and 15.0 mA the strap at 85.744.
The partition's cells in fact feed their pins over the full 129.7 um of
each pin through M5 straps every 1.35 um. The top's own cells in the
channels beside the partitions, which see the same M7 to M9 mesh, read
at most 3.3 mV on VDD and 2.6 mV on VSS in the final grid, against 10.4
and 9.23 mV at the partitions' centre columns, so most of the
partitions' figure comes from that one column. The SRAMs are loaded in
the same way at the centre of their M4 rails. The third grid was chosen
for the runs along the pins, which the current map showed, and not for
the column's position, but its margin of 0.1% on VDD depends on how
close an M7 crossing lies to that column.

5 Not checked
=============

Only the power, ir, slack and routing groups of sign-off were run on the
new grid. The grid group was not run at sign-off, though the flow's own
check_power_grid passed on both nets. DRC and LVS of the merged GDS were
not run, so the spacing of the narrowed M8 pairs and the 72 nm gaps
where the core's M7 meets the partitions' M7 were judged only by the
router's checker.
Current density is not judged. The drop of the partition itself (0.248%)
comes on top of the top's figure, as the limit's shares assume.
