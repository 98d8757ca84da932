.. ----------------------------------------------------------------------
.. partition_route.rst    SRAM pin access and overflow in the partition
.. ----------------------------------------------------------------------

=========================================
Run record: partition route
=========================================

1 Cause
=======

The first detailed route of the partition ended with 430 violations
that no longer fell. Nearly all lay along the pin edges of the second
SRAM pair (``u_ebuf.g_sram[2]`` and ``[3]``, x = 76 um and 92 um), on
M4: corner spacing, end-of-line and short faults between signal wires
and the SRAM's own M4 supply rails, which start 24 nm inside the pins.

============ ====== ====== ====== ======
Layer, edge  SRAM 2 SRAM 3 others total
============ ====== ====== ====== ======
M4 to VDD/VSS 210    58     0      268
M4 signal     78     20     3      101
V3, V4, M3    18     35     8      61
============ ====== ====== ====== ======

The SRAM pins are 24 nm wide and the M3 tracks 36 nm apart. The first
pair stood with its pins between two tracks, but the second pair was
34.72 um further east, which is not a whole number of tracks, so a track
ran through each of its pins. The router then dropped its via there,
and the via's M4 enclosure reached the rail.

Global routing also left 3 to 4 gcell edges one track over the adjusted
capacity at the SRAM pin edges, and after the denser supply grid of the
run record partition_power_grid, 3 on M6 over the first SRAM.

2 Fix
=====

- The macro row starts where an R0 pin edge lies 10 nm past an M3 track
  (``clear_of_tracks`` in ``flow/lib.tcl``), and the channel between the
  pairs is 18.02 um, so that the second pair stands on the tracks as the
  first does. The abutting MY SRAM of each pair then has its pin 2 nm
  past a track.
- The global route keeps 0.10 of M4 and M6 in place of the platform's
  0.25. The SRAM pins stand on every third M4 track, and over the SRAMs
  only M6 runs east to west.
- The detailed route takes the guides of the global route from its
  database, rather than routing globally again.

3 Result
========

The figures of the routed partition are listed below.

============================ ============ ============
Figure                       first route  now
============================ ============ ============
overflow after repair        1 to 4       0
detailed route violations    430          0
detailed route time          6 s (stuck)  about 20 s
============================ ============ ============

4 Not checked
=============

The placer may still put a cell's pin on a track that a via into an SRAM
pin needs; the router resolved every such case here, but no rule keeps
it so.
