.. ----------------------------------------------------------------------
.. first_full_flow.rst    Both levels from synthesis to placement
.. ----------------------------------------------------------------------

=========================================
Run record: first full flow to placement
=========================================

1 Run
=====

Commit efa1cb3 (the first complete RTL) was taken through every stage
to global placement and repair, with the flow files of the working tree:
``make ci-flow equivalence place`` with ``THREADS=8``. Clocks are ideal, and
the slack is the slow corner's (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the SRAM and 32 ps setup uncertainty. Each stage took under 11 s.

2 Results
=========

The figures of both levels are listed below. Cells exclude taps and
endcaps. Utilization counts cells, taps and macros (SRAMs and, at the
top, partitions) over the core.

==================== ============ ============
Figure               fxr_recon    fxr_top
==================== ============ ============
cells at synthesis   14,546       18,177
registers            4,002        5,487
cells at placement   15,701       23,489
cell area um2        2,626.9      3,836.3
core um              129.9 x 51.8 205.2 x 269.0
utilization %        54.5 / 56.2  65.9 / 66.9
SLVT share %         8.1          3.8
WNS ps, flow         +15.7        +48.7
WNS ps, functional   +22.5        +85.9
TNS ps               0            0
hold WNS ps          +9.1         +26.6
==================== ============ ============

Utilization is given at the floorplan and after placement. The flow
times shift and capture together (``scan_en`` free), so its worst paths
at the partition run from ``scan_en`` into the SE buffer tree; the
functional row holds ``scan_en`` at 0, as sign-off does. The worst
functional paths are these:

- Partition: ``u_mask_select.select_changed`` to
  ``u_phase.u_multiplier.part_2[31]`` (+22.5 ps). The change flag
  selects the multiplier's operand, and the selected operand feeds a
  partial product and its carry chain in the same cycle: 27 cells, of
  them 7 full adders.
- Top: ``u_recon_3`` through ``scan_out[3]`` to the port ``scan_out[15]``
  (+85.9 ps), eight buffers over about 250 um to the south edge, then
  ``u_deskew_3.fill`` (+93.7 ps).

All four partition chains hold 1,000 or 1,001 flops, and the top's three
clk chains 1,769 or 1,770 and its ring_clk chain 168. The floorplan
check passed 51 items at the partition and 122 at the top.

3 Equivalence and power grid
============================

The placed partition netlist is equivalent to the RTL (scan outputs
removed, ``scan_en`` at 0, after two reset cycles), proved in 8 s; the
1,192 instances dropped from the netlist are the taps and endcaps.

At the top, the static drop was analysed once placed, with 2 mW on each
SRAM, 8 mW on each partition (its four SRAMs, no logic) and the cells at
their computed power, fed by 16 um bumps on a 25 um checkerboard, so
that each rail's bumps are 50 um apart.

====== ============== ============== =========
Net    Worst drop mV  Average mV     Worst %
====== ============== ============== =========
VDD    8.53           1.92           1.35
VSS    7.84           1.68           1.24
====== ============== ============== =========

4 Not checked
=============

The partition's own drop, clock tree, hold repair, routing and DRC were
not run. The partition power at the top is a lower bound, so the top's
drop figure is an estimate, as are all slacks through the SRAM, which
has a typical view only. At 15,701 placed cells the partition is well
under the planned 21,000; the depth parameter of the elastic buffer is
still at 512.
