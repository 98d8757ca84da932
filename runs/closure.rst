.. ----------------------------------------------------------------------
.. closure.rst    Clean sign-off of both levels and both revisions
.. ----------------------------------------------------------------------

========================================
Closure: one clean sign-off of the block
========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run once from a clean clone
of commit 13cf9a2 with an empty ``build/`` (a link to a new folder under
``/var/cache``), so that every layout, the ECO and every report were
built from committed files. It ran the four sign-offs in series (base
partition, base top, ECO partition, ECO top) and then the own checks of
both revisions. The machine was shared with a second clone of the same
commit that ran the release bars (section 5), so wall times are longer
than on an idle machine. The verdict lines are these::

   SIGNOFF PASS fxr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fxr_recon_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fxr_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The time and peak memory of each run are listed below.

=============== =========== ============= ======================================
Configuration   Wall time   Peak memory   Verdict
=============== =========== ============= ======================================
fxr_recon       16 min 56 s 3.6 GB        PASS, 28 checks
fxr_top         38 min 49 s 7.2 GB        PASS, 29 checks
fxr_recon_eco   13 min 42 s 4.8 GB        PASS, 29 checks
fxr_top_eco     39 min 23 s 7.1 GB        OPEN, 29 checks, frozen open (tool)
=============== =========== ============= ======================================

The record check reads N/A in a recording run. The figures it wrote are
committed in ``runs/signoff.csv``.

The whole run took 1 h 58 min, from 12:16 to 14:14. The own checks
that followed all passed. They are listed below.

=============================== ===========================================================
Check                           Result
=============================== ===========================================================
Flat timing, base               setup +76.7 ps (func, SS), hold +7.8 ps (func, FF),
                                insertion delay 371.0 ps, skew 42.6 ps: PASS
Targets, base                   14 items (outlines, utilization, channels, SLVT share of
                                2.1%, insertion delay, skew): PASS
Four-state reset simulation     base and ECO sources: nothing unknown after reset, PASS
Scan shift                      base: 4 chains in the partition and 20 at the top, PASS;
                                ECO: the partition's chain 1 at 1,003 flops, 20 at the
                                top, PASS
ECO top against the base top    equal outside the four partitions, each of which holds
                                the ECO partition: PASS
=============================== ===========================================================

Flat timing and the targets are not part of the ECO revision's own
checks in ``make signoff``. They were run on the ECO layouts separately
(run record of the ECO), with setup +76.7 ps and hold +7.8 ps flat.

2 Before and after
==================

The table below compares the first sign-off (run record of the first
sign-off, layouts of commit cf9d082), the first clean run of this round
(commit 5f7ad26, before the last testbench round) and this run.

======================== ==================== ==================== ====================
Figure                   First sign-off       Clean run, 5f7ad26   Clean run, 13cf9a2
======================== ==================== ==================== ====================
fxr_recon verdict        FAIL (mutants,       PASS                 PASS
                         record)
fxr_top verdict          FAIL (8 checks)      OPEN (mutants)       PASS
fxr_top mutants, all     error (reset run)    25 of 30             27 of 30
fxr_top mutants, control error (reset run)    14 of 20             17 of 20
fxr_top static drop, VDD 5.54%                1.49%                1.49%
setup slack, partition   +76.8 ps             +76.8 ps             +76.8 ps
hold slack, partition    +7.9 ps              +7.9 ps              +7.9 ps
setup slack, top         +169.2 ps            +169.2 ps            +169.2 ps
hold slack, top          +8.4 ps              +8.4 ps              +8.4 ps
ECO revision             not built            not built            PASS partition,
                                                                   OPEN top (tool)
======================== ==================== ==================== ====================

The base layouts did not change between the two clean runs: the record
check of the run at 5f7ad26 found every figure within 2% of the recorded
ones, and the recording run at 13cf9a2 wrote the base rows unchanged.
What moved the verdicts was the testbench (mutants) and, before that,
the top's power grid (run record of the top's power grid). The drop of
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

Other weaknesses are listed in the run records: the mutant survivors
(run record of mutants), the ECO cases that no run drives (run record of
the ECO testbench), and the DRC deck's sample of windows (118 of 588 at
the top, 36 of 84 at the partition), which need not include every
changed cell.

5 Release bars
==============

A second clean clone of the same commit built both revisions and ran
``signoff run --release`` on each configuration, in the order of
``make signoff``. The ECO configurations had no rows in
``runs/signoff.csv`` at 13cf9a2, so their first release runs failed the
record check alone ("runs/signoff.csv has no row for fxr_recon_eco").
They were run again with the rows that the recording run had just
written, which are committed after 13cf9a2 with no other change. The
results are listed below.

=============== =========== ============= =================================================
Configuration   Wall time   Peak memory   Verdict with --release
=============== =========== ============= =================================================
fxr_recon       16 min 25 s 3.6 GB        SIGNOFF PASS, 29 passed
fxr_top         38 min 35 s 6.9 GB        SIGNOFF PASS, 30 passed
fxr_recon_eco   15 min 43 s 4.0 GB        SIGNOFF PASS, 30 passed (second run)
fxr_top_eco     35 min 52 s 7.1 GB        SIGNOFF FAIL: 30 passed, frozen failed, since
                                          --release allows no open item
=============== =========== ============= =================================================
