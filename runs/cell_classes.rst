.. ----------------------------------------------------------------------
.. cell_classes.rst    Placed cells of both levels by class
.. ----------------------------------------------------------------------

==============================
Placed cells by class
==============================

1 Run
=====

The routed DEF files of both levels, the layouts that the recorded
sign-off runs read (runs/first_signoff.rst, built from commit f33e0c3),
were counted by ``scripts/cell_classes.py``. The table below is that
script's output, made with::

   python3 scripts/cell_classes.py --rst fxr_recon=build/fxr_recon/final.def fxr_top=build/fxr_top/final.def

A component is classed by its master and by the name that the flow gave
it. Clock tree counts the tree's buffers, the SRAM clock buffers and the
clock gates. Repair and ports counts the rebuffered, slew and length
buffers and the port buffers. Fill, taps, end caps and macros are not in
the sign-off command's placed-cell count, which the last row repeats.

======================= ========= =======
class                   fxr_recon fxr_top
======================= ========= =======
fill                    90756     542070
taps and end caps       1192      5669
macros                  4         12
clock tree              295       621
sequential              4001      5487
hold and delay          2271      4042
repair and ports        749       5299
repair remapped         93        8
tie cells               256       516
combinational           10294     12758
placed (sign-off count) 17959     28731
======================= ========= =======

2 Reading
=========

Taps and end caps do not explain the top's count, because the sign-off
count leaves them out (5,669 at the top). The top synthesizes to 18,321
cells without its macros (5,487 of them flops, most of them the deskew
sideband), already 3,300 over the estimate of 15,000. Layout then adds
4,042 hold and delay cells and 5,299 repair and port buffers. Of the
buffers, 1,263 are port buffers on the top's 1,284 pins and 3,361 are
rebuffers from timing repair (1,086 of them BUFx2 and 665 HB1xp67).
Where the rebuffers and hold cells sit was not mapped. The plan allowed
4,700 repair cells at the top in all, and layout added about 9,960.

The partition synthesizes to 14,484 cells and gains 2,271 hold cells and
749 repair and port buffers, which leaves it at 17,959 against its
estimate of 21,000.

3 Deep-buffer derivative
========================

The derivative's routed DEF files in the release 1.5 run (commit
13ef65e, the outlines within the die-area goals) were counted in the
same way::

   python3 scripts/cell_classes.py --rst fxr_recon_deep=build/fxr_recon_deep/final.def fxr_top_deep=build/fxr_top_deep/final.def

======================= ============== ============
class                   fxr_recon_deep fxr_top_deep
======================= ============== ============
fill                    140464         646404
taps and end caps       1841           6380
macros                  8              12
spare cells             494            1235
clock tree              468            477
sequential              5552           5487
hold and delay          1367           3841
repair and ports        1192           1830
repair remapped         72             0
tie cells               512            516
combinational           14661          12746
placed (sign-off count) 24318          26132
======================= ============== ============

Release 1.4's larger outlines (commit 395549b) counted 24,325 and
25,765 placed cells, with the same 1,367 hold and delay cells in the
partition and 3,580 in the top, and 1,159 spare cells in the top
against 1,235 now.

Against the base partition as release 1.3 routed it (16,968 placed
cells: 4,001 sequential, 10,354 combinational, 942 hold and delay, 323
spare), the deep partition adds 1,551 sequential cells, 4,307
combinational cells (mostly the sideband rows' enable and read-select
multiplexers), 425 hold and delay cells, 256 tie cells and 171 spare
cells for its larger outline. The deep top synthesizes as the base top
does (5,487 sequential cells), and its other counts differ from the base
top's by repair and hold cells. The deep top of commit a53a393, which
repaired hold with 10 ps in hand, had 1,681 hold and delay cells and
23,866 placed cells; the 16 ps margin added 1,899 (run record of the
derivative's layout, section 4).

4 Not checked
=============

The classes rest on the flow's naming of the cells it inserts. A cell
that repair resized keeps its synthesized name and class. No count was
made before the tree and after it separately.
