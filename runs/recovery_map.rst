.. ----------------------------------------------------------------------
.. recovery_map.rst    Hold cells, repair buffers and power of release 1.0
.. ----------------------------------------------------------------------

=========================================
Run record: map of layout cells at 1.0
=========================================

1 Run
=====

The layouts of release 1.0 were mapped before any recovery was tried.
They are those of the clean ``make signoff`` at commit 4cd4037 (run
record of the closure). ``make recovery-map`` was run on that build and
its sign-off output::

   make recovery-map BUILD=<build of 4cd4037> SIGNOFF_OUT=<its sign-off output>

For each level it writes the DEF of the clock and global-route stages,
takes the hold cells out of the global-route database and lists every
end within 20 ps of failing hold at SS and FF, with parasitics estimated
from placement (``scripts/hold_before_repair.tcl``). ``scripts/recovery_map.py``
then classes the cells of the routed DEF and the instances of the
sign-off power run (workload activity, TT). A hold cell takes the class
of the ends that it delays, and one that delays ends of several classes
counts as other. A buffer takes its step from the first stage database
that holds it, and its cause from the name that repair gave it.

2 Hold and delay cells
======================

The hold and delay cells of the partition are listed below by the class
of their ends, with the worst hold slack of that class once the cells
are taken out and the number of its ends that then fail.

============ ===== ======================= ============
class        cells worst slack before (ps) ends below 0
============ ===== ======================= ============
SRAM data    361   -19.4                   160
SRAM address 41    -10.5                   5
SRAM enable  8     1.0                     0
scan shift   1587  -20.9                   6
ports        235   -27.7                   200
ring         0     met by 20               0
other        39    14.7                    0
all          2271                          371
============ ===== ======================= ============

The same table for the top follows.

============ ===== ======================= ============
class        cells worst slack before (ps) ends below 0
============ ===== ======================= ============
SRAM data    22    -1.3                    3
SRAM address 2     6.3                     0
SRAM enable  0     12.5                    0
scan shift   1981  -17.6                   143
ports        1606  -2.7                    33
ring         34    -0.6                    4
other        397   4.5                     0
all          4042                          183
============ ===== ======================= ============

Few of these ends fail without their cells. At the partition 1,587 cells
sit on scan shift paths, where 6 ends fail and about 1,460 meet hold
with less than the 12 ps margin. At the top 1,981 cells sit on shift
paths (143 failing ends) and 1,606 on the partition-to-deskew port paths
(33 failing ends). The top's hold repair log shows why the count exceeds
the ends: at global route it found 63 ends under the margin and inserted
1,565 cells, and at the clock stage 2,288 ends and 2,456 cells. The
repair's default also pads ends that already meet the margin. On the
clock-stage database of a trial top with 8 ps of margin, it inserted
3,011 cells for 919 failing ends, about 2,100 of them while its worst
end stayed at -2.9 ps, and one end that met hold by 22.8 ps got two
cells. Padding only the failing ends inserted 922 cells there. The
partition's SRAM write data fails by up to 19.4 ps, because each macro
was clocked with its registers and its inputs need 50 ps of hold. The
partition's demapper inputs fail by up to 27.7 ps against a minimum
input delay of 0.

3 Repair buffers
================

The buffers of the routed partition are listed below by the step that
added them and their cause.

============================= ===== ===== ======
cause                         place clock global
============================= ===== ===== ======
port buffers                  380   0     0
setup and placement buffering 367   0     0
slew                          1     0     1
all                           748   0     1
============================= ===== ===== ======

The same table for the top follows.

============================= ===== ===== ======
cause                         place clock global
============================= ===== ===== ======
port buffers                  1263  0     0
setup and placement buffering 3361  0     0
slew                          1     0     589
wire length                   4     0     81
all                           4629  0     670
============================= ===== ===== ======

The top's 3,361 buffers of placement come from the timing-driven global
placement. Its first repair pass ran at an overflow near 0.37, while the
cells still overlapped, and added 12.6% to the cell area, although the
top met setup by 186 ps once placed. The 670 buffers of global route are
the router's crosstalk cures for nets into and over the partitions
(``RSZ-9972``: 951 such nets). Run again on the same clock-stage database
with the cures off, the same repair inserted no buffer and left no slew,
capacitance or fanout miss.

4 Placement
===========

The hold cells and the repair buffers of the partition are counted below
by third of the die (hold cells / repair buffers).

====== ======== ======== ========
row    west     centre   east
====== ======== ======== ========
north  149 / 18 198 / 15 320 / 39
middle 149 / 70 330 / 45 462 / 34
south  69 / 65  288 / 52 306 / 31
====== ======== ======== ========

The same count for the top follows. The partitions fill the west and
centre columns, so the top's cells stand in the east column of the
deskew slices.

====== ====== ========= ===========
row    west   centre    east
====== ====== ========= ===========
north  0 / 9  0 / 100   824 / 728
middle 1 / 13 43 / 154  2115 / 1558
south  0 / 40 106 / 512 953 / 922
====== ====== ========= ===========

5 Standard-cell power
=====================

The standard-cell power of the partition in the sign-off power run is
listed below by class, in mW. Macros are left out.

============== ===== =====
class          cells power
============== ===== =====
sequential     4001  2.880
clock tree     295   1.523
other logic    10643 0.762
hold and delay 2271  0.222
repair buffers 369   0.180
port buffers   380   0.151
all            17959 5.718
============== ===== =====

The same table for the top follows.

============== ===== =====
class          cells power
============== ===== =====
sequential     5487  3.601
clock tree     621   2.277
other logic    13282 0.896
hold and delay 4042  0.230
repair buffers 4036  1.181
port buffers   1263  0.615
all            28731 8.801
============== ===== =====

The block's standard-cell power is 4 x 5.718 + 8.801 = 31.67 mW.
Flops and the clock tree take 4.40 mW of each partition's 5.72 mW and
5.88 mW of the top's 8.80 mW. The hold cells take 0.22 mW a level,
because they sit on shift paths that toggle only with their flop. The
top's repair buffers take 1.18 mW, most of it on the long nets that they
drive.

6 Decisions
===========

The fixes that follow from this map are listed below. Each was judged at
global route and then in a trial sign-off (run record of the recovery).

========================================= =============================================
Cause                                     Fix
========================================= =============================================
12 ps margin on ends that meet hold       8 ps, the recorded loss to sign-off (4.1 ps)
                                          and flat timing (0.1 ps) with 4 ps in hand
Repair pads ends that meet the margin     only the failing ends are padded
Hold repaired on placement estimates      hold repaired once, at global route
SRAM inputs fail by up to 19.4 ps         each SRAM clocked about one tree level early
Early placement buffers at the top        the top's timing-driven placement keeps none
Crosstalk cures at the top                turned off, since no limit asks for them
========================================= =============================================

Scan chain order and larger delay cells were not changed. Few shift
ends fail without their cells, and nearly every hold cell stands alone
on its end, so neither would remove many.

7 Not checked
=============

The hold slack before repair was read with placement estimates on the
global-route database, not with extracted parasitics. The classes rest
on the flow's names of the cells it inserts, and a resized cell keeps
its class. The power of each class is the sign-off run's figure for its
instances. Where a wire's power goes when a buffer is removed was not
measured.
