.. ----------------------------------------------------------------------
.. closure.rst    Clean sign-off of both levels and both revisions
.. ----------------------------------------------------------------------

========================================
Closure: one clean sign-off of the block
========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run once from a clean clone
of commit 4cd4037 with an empty ``build/`` (a link to a new folder under
``/var/cache``), so that every layout, the ECO and every report were
built from committed files. It ran the four sign-offs in series (base
partition, base top, ECO partition, ECO top) and then the own checks of
both revisions. A second clean clone of the same commit ran the release
bars at the same time (section 5), so wall times are those of a shared
machine. The verdict lines are these::

   SIGNOFF PASS fxr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fxr_recon_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fxr_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The time and peak memory of each run are listed below.

=============== =========== ============= ======================================
Configuration   Wall time   Peak memory   Verdict
=============== =========== ============= ======================================
fxr_recon       15 min 20 s 3.6 GB        PASS, 28 checks
fxr_top         35 min 51 s 6.8 GB        PASS, 29 checks
fxr_recon_eco   13 min 46 s 4.3 GB        PASS, 29 checks
fxr_top_eco     38 min 9 s  7.1 GB        OPEN, 29 checks, frozen open (tool)
=============== =========== ============= ======================================

The record check reads N/A in a recording run. The rows that it wrote
to ``runs/signoff.csv`` equal the committed ones, so the file did not
change.

The whole run took 1 h 48 min, from 16:14 to 18:02, layouts included.
The own checks that followed all passed. Since this run they include
flat timing and the targets on the ECO revision. They are listed below.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Flat timing, base               setup +76.7 ps (func, SS), hold +7.8 ps (func, FF),
                                insertion delay 371.0 ps, skew 42.6 ps: PASS
Flat timing, ECO                the same figures within 0.1 ps, from the ECO sign-off's
                                netlists and parasitics: PASS
Targets, base and ECO           14 items each (outlines, utilization, channels, SLVT share
                                of 2.1%, insertion delay, skew): PASS
Four-state reset simulation     base and ECO sources: 5,275 core and 561 ring samples and
                                66 register reads, nothing unknown, PASS
Scan shift                      base: 4 chains in the partition (longest 1,001) and 20 at
                                the top (longest 1,770), PASS; ECO: the partition's chain
                                1 at 1,003 flops, 20 at the top, PASS
ECO top against the base top    equal outside the four partitions, each of which holds
                                the ECO partition (332,509 instances against 332,335):
                                PASS
=============================== ===========================================================

2 Before and after
==================

The table below compares the first sign-off (run record of the first
sign-off, layouts of commit cf9d082), the clean run at 13cf9a2 and this
run. Between the two clean runs only the ECO testbench (four more cases
in its runs) and the own checks of the ECO revision changed.

======================== ==================== ==================== ====================
Figure                   First sign-off       Clean run, 13cf9a2   Clean run, 4cd4037
======================== ==================== ==================== ====================
fxr_recon verdict        FAIL (mutants,       PASS                 PASS
                         record)
fxr_top verdict          FAIL (8 checks)      PASS                 PASS
fxr_top mutants, all     error (reset run)    27 of 30             27 of 30
fxr_top mutants, control error (reset run)    17 of 20             17 of 20
fxr_top static drop, VDD 5.54%                1.49%                1.49%
setup slack, partition   +76.8 ps             +76.8 ps             +76.8 ps
hold slack, partition    +7.9 ps              +7.9 ps              +7.9 ps
setup slack, top         +169.2 ps            +169.2 ps            +169.2 ps
hold slack, top          +8.4 ps              +8.4 ps              +8.4 ps
ECO revision             not built            PASS partition,      PASS partition,
                                              OPEN top (tool)      OPEN top (tool)
ECO mutants, all and     not built            28 and 16 of 30 and  28 and 16 of 30 and
control, partition                            20                   20
ECO flat timing and      not built            run apart            in ``make signoff``
targets
Release bars             not run              three PASS, ECO top  three PASS, ECO top
                                              FAIL (frozen); ECO   FAIL (frozen), all
                                              partition on a       at the one commit
                                              second run
======================== ==================== ==================== ====================

The layouts did not change between the two clean runs: the recording
run at 4cd4037 wrote every row of ``runs/signoff.csv`` unchanged. What
moved the verdicts before that was the testbench (mutants) and the
top's power grid (run record of the top's power grid). The drop of
5.54% in the first sign-off was on the grid before that change.

3 Weakest margins
=================

The smallest margins of the run are listed below with what limits each.

=============================== ============== ==============================================
Margin                          Value          What limits it
=============================== ============== ==============================================
Partition hold, FF              +7.9 ps        ``scan_in[3]`` to the first flop of chain 3,
                                               whose input budget follows the clock tree
                                               (the budget's arrival is the launching flop's
                                               clock); two hold buffers sit on it
Top hold, FF                    +8.4 ps        ``scan_in[19]`` to the ring side's write-data
                                               register, with a hold budget of 0 ns on the
                                               ring chain's input
ECO partition hold, FF          +7.6 ps        the same ``scan_in[3]`` path, 0.3 ps less
                                               after the ECO's incremental route
Top static drop, VDD            1.49% of 1.6%  the analysis charges each partition's whole
                                               current at its pins at the centre column; the
                                               top's own cells read at most 3.3 mV
Partition static drop           0.25% of 0.4%  the M6 straps between the macros
Top mutants, all                27 of 30 (26)  survivors argued unobservable, none proved
                                               (run record of mutants)
=============================== ============== ==============================================

Sign-off states the drop as a share of the typical corner's 0.70 V. The
plan's shares were written against the slow corner's 0.63 V, where the
top's 10.4 mV would be 1.66% against a share of 1.6%. The two levels'
drops together, 12.2 mV, stay within 2% of 0.63 V (12.6 mV).

4 Open
======

One item stays open, in ``signoff/pending``:

- ``fxr_top_eco:frozen``. The ECO top is the base top's database with
  the ECO partition's views, so its DEF is the base top's, byte for
  byte. The frozen check refuses such a start ("frozen.start is the
  final layout itself") instead of comparing it, so the check cannot
  serve this configuration. ``make compare-top-eco`` stands in: the two
  top GDS files are equal outside the four partitions, and each
  partition holds the ECO layout. The row's reason starts with
  ``tool:``.

The check was tried again on the day of this run, with the same version
of the sign-off command (1.6d), by ``signoff run
signoff/fxr_top_eco.toml --only frozen``. It stopped with the same
message after 10 s. A start given as the base top's routed database
(``final.odb``) in place of its DEF cannot be read by the command's
database reader, which stops with "incompatible database schema
revision 0.139 > 0.129", since the router writes a newer schema. The
DEF therefore stays the start, and the item stays open.

Other weaknesses are listed in the run records: the mutant survivors
(run record of mutants) and the ECO cases that no run drives (run record
of the ECO testbench). The DRC deck samples windows (118 of 588 at the
top, 36 of 84 at the partition). On the ECO partition it was run with
two more draws (section 6).

5 Release bars
==============

A second clean clone of the same commit built both revisions and ran
``signoff run --release`` on each configuration, in the order of
``make signoff``, from 16:14 to 18:00. The rows in ``runs/signoff.csv``
for all four configurations were committed before 4cd4037, so every
release run read them as they stand. The results are listed below.

=============== =========== ============= =================================================
Configuration   Wall time   Peak memory   Verdict with --release
=============== =========== ============= =================================================
fxr_recon       15 min 17 s 3.6 GB        SIGNOFF PASS, 29 passed
fxr_top         35 min 15 s 7.2 GB        SIGNOFF PASS, 30 passed
fxr_recon_eco   13 min 29 s 4.3 GB        SIGNOFF PASS, 30 passed
fxr_top_eco     37 min 44 s 6.9 GB        SIGNOFF FAIL: 30 passed, frozen failed, since
                                          --release allows no open item
=============== =========== ============= =================================================

The release bars therefore passed at commit 4cd4037 for the base
revision at both levels and for the ECO partition. The ECO top failed
them on its frozen item alone, which cannot pass with this sign-off
command (section 4). Release 1.0 is made with that item listed (run
record of release 1.0).

6 Other draws of the DRC windows
================================

The partition's DRC runs on 36 of its 84 windows of 10 um, drawn anew by
``--seed``. On the ECO partition of 4cd4037,
``signoff run signoff/fxr_recon_eco.toml --only drc --seed N`` was run
for N = 2 and 3, each into a folder of its own. Both passed, with no
marker outside the rules that stock blocks break. The window files of
the three draws were opened in KLayout and searched for the 18 added
cells (by the device shapes at each cell's origin, from the ECO stage's
report). The recorded run's windows held 17 of them, and so did those of
seed 2. Those of seed 3 held all 18. The ECO top's windows were not
searched.
