.. ----------------------------------------------------------------------
.. partition_power_grid.rst    Static drop of the routed partition
.. ----------------------------------------------------------------------

=========================================
Run record: partition power grid
=========================================

1 Cause
=======

The first sign-off run of the routed partition (``--only
timing,layout``) passed every check but the static drop, which is held to
the partition's 0.4% share of the 2% limit. The partition is fed over its
M6 pins::

   fail drop/VDD: 0.92114 % (at most 0.4), 6.45 mV at sram_clock1374 (39.636, 52.11)
   fail drop/VSS: 0.96843 % (at most 0.4), 6.78 mV at sram_clock1374 (39.636, 52.38)

The currents of that run showed where the drop lay. The worst point was
the SRAM clock buffer at the end of a row beside ``u_ebuf.g_sram[0]``,
5 um from the nearest M5 strap, since the core's M5 straps stood 5.4 um
apart and the one at the row end falls in the SRAM's keep-out. In the
rest of the core the drop was 1 to 2.6 mV, most of it in the stacked
vias from the M2 rails to the M5 straps (about 20 ohms a stack, up to
67 uA each), and inside the SRAMs the M5 straps carried up to 1 mA
through each via to M6.

2 Fix
=====

The M5 straps of the core and of the SRAM grid now stand 1.35 um apart
(``flow/fxr_recon/pdn.tcl``), which gives four times the via stacks and
brings every row end within 1.35 um of a strap. Four variants were
first compared on the routed database with the grid rebuilt and the
drop solved on the straps, with 2 mW on each SRAM; the chosen one is the
last row.

================================== ========= =========
Grid                               VDD mV    VSS mV
================================== ========= =========
M5 5.4 um, M6 5.4 um (first run)   6.85      7.16
M5 2.7 um, M6 2.7 um               3.47      3.74
M5 1.35 um, M6 2.7 um              1.73      1.98
M5 1.35 um (SRAMs too), M6 5.4 um  1.75      2.02
================================== ========= =========

M6 stayed at 5.4 um, since halving its pitch gained under 0.1 mV.

3 Result
========

Sign-off then passed the drop check with a worst drop of 1.74 mV
(0.248%) and 34.4 mW for the partition at the typical corner, and again
at 34.5 mW on the RTL of commit 74cc259. The denser
M5 took 23% of the M5 tracks; routing stayed clean (run record
partition_route).

4 Not checked
=============

The drop solved in the flow uses the tool's default activity (22.5 mW in
all), not the workload's, so only sign-off's figure counts. Current
density is not judged.
