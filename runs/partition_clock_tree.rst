.. ----------------------------------------------------------------------
.. partition_clock_tree.rst    SRAM clocks and hold repair in the partition
.. ----------------------------------------------------------------------

=========================================
Run record: partition clock tree
=========================================

1 Cause
=======

The first tree of the partition was built from the placed database with
the SRAM clock pins taken off before the tree and put back on the
nearest tree net after it, with clock wires estimated on M5, LVT clock
buffers, a skew bound of 30 ps and a slew aim of 45 ps at the register
pins. Timing was repaired at SS and FF together, with 12 ps of hold in
hand. Three faults showed in that run.

- The nearest tree net of two SRAMs lay behind a clock gate
  (``clknet_leaf_1__04295_``), because the search followed gates as well
  as buffers. That would have gated the SRAM clocks.
- With the pins on a leaf net, the SRAM clocks came 70 ps after the
  registers at FF (the leaf then drove four 25 fF pins and 30 um of
  extra wire), and hold repair stopped at its buffer limit of 20%.
- Every path from ``scan_en`` missed setup by up to 58 ps at the
  functional period. The flow leaves ``scan_en`` free for hold repair of
  the shift paths, but its setup counts only in shift mode, at 10 ns,
  and the clock gates' enables see the early gate clock.

The report lines of the late SRAM clock, at FF::

   96.85   96.85   clock network delay (propagated)          launch
  166.56  166.56   clock network delay (propagated)          u_ebuf.g_sram[3].u_sram.u_macro/wclk
   50.00  206.06   library hold time
         -18.18   slack (VIOLATED)

2 Fix
=====

``flow/sram_clocks.tcl`` follows buffers only from the pins' own clock
net, and gives each SRAM a BUFx16f of its own beside its pins, fed from
the tree one level above the nearest leaf buffer: the feed wire and the
50 fF of the two pins cost about one level. The SRAM inputs need 50 ps of
hold at every corner, so the LVT delay cells (``HB1xp67`` to
``HB4xp67``) are freed for hold repair from the tree on; the platform's
bar on weak sizes still holds for every other step. Setup from
``scan_en`` is left out of the flow's timing (``free_scan_enable`` in
``flow/lib.tcl``); sign-off times it in shift mode.

The runs are compared below, at the tree stage on estimated wires.
Latencies are the SS corner's, derates included.

============================== =========== =========== =========== ===========
Run                            SRAM clock  Hold cells  Hold WNS ps Setup WNS ps
============================== =========== =========== =========== ===========
pins on the nearest net        277 ps      3,431 (cap) -18.2       -58.3
own buffer from the leaf net   207 ps      2,190       +12.0       +11.9
own buffer one level up        in range    2,050       +12.0       +66.2
============================== =========== =========== =========== ===========

The second and third rows have the ``scan_en`` setup left out. In the
third, the latest clock pin is a register (``u_ebuf.bank_wrow[1][4]``,
189 ps), not an SRAM.

3 Result
========

The routed partition was signed off for timing and layout (``signoff
run ... --only timing,layout``), on the RTL of commit 74cc259. Its clock
figures are listed below.

================================ ==========
Figure                           Value
================================ ==========
insertion delay, SS              153 ps
skew, sign-off's figure          22.9 ps
clock slew at the registers, TT  33.1 ps
setup slack, func SS             +76.8 ps
hold slack, func FF              +7.9 ps
================================ ==========

The hold margin kept by the flow (12 ps) came out as 7.9 ps at FF after
extraction, on the path from ``scan_in[3]`` to the first flop of its
chain, whose input has a minimum delay of 0 from the mean clock. The
worst path inside the partition keeps 10.3 ps, which leaves the 4 to
6 ps that flat timing at the top may take.

4 Not checked
=============

Flat timing of the partition inside the top was not run, so the hold
margin inside the top is an estimate. All slacks through the SRAM rest
on its typical view with a 10% derate.
