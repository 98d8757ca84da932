.. ----------------------------------------------------------------------
.. release_1_0.rst    Release 1.0 of both revisions
.. ----------------------------------------------------------------------

=========================================
Run record: release 1.0
=========================================

1 Release
=========

Release 1.0 of Jacana-FXR is the commit that adds this record. Its RTL,
ECO patches, constraints, flow scripts and sign-off configurations are
those of commit 4cd4037, and only documents and run records changed
after that commit. The figures of the release are therefore those of
4cd4037.

Two clean clones of 4cd4037 gave them. In the first,
``make signoff SIGNOFF_FLAGS=--record`` built both revisions from an
empty ``build/`` and ran the four sign-offs and the own checks of both
revisions. In the second, ``signoff run --release`` ran on each
configuration. The verdict lines of the sign-off run are in section 1
of the run record of the closure, and the release bars in its section
5. The verdicts were these::

   SIGNOFF PASS fxr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fxr_recon_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fxr_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Every own check of both revisions passed in the same run.

2 Sign-off state
================

The state of each configuration in the two runs is listed below.

=============== ======== ========= ================ ================
Configuration   Revision Level     make signoff     --release
=============== ======== ========= ================ ================
fxr_recon       base     partition PASS             PASS
fxr_top         base     top       PASS             PASS
fxr_recon_eco   ECO      partition PASS             PASS
fxr_top_eco     ECO      top       OPEN (frozen)    FAIL (frozen)
=============== ======== ========= ================ ================

The base revision is signed off at both levels, and the ECO partition
is signed off. The ECO top is not signed off. The release bars failed
on it on the frozen item alone, because ``--release`` allows no open
item, and that result is recorded as it stands. The item is listed as
a fault of the sign-off command, which does not hold back the release.
Both revisions are therefore released, and the ECO top is released as
not signed off.

3 Open
======

One item stays open, in ``signoff/pending``::

   fxr_top_eco:frozen   tool: refuses a start equal to the final layout, and the ECO top keeps the base top's database byte for byte; make compare-top-eco stands in

The ECO top is the base top's database with the ECO partition's views,
so its DEF is the base top's. The frozen check refuses such a start
instead of comparing it, and it cannot read the routed database as a
start either (run record of the closure, section 4).
``make compare-top-eco`` stands in and passed in the sign-off run: the
two top GDS files are equal outside the four partitions, and each
partition holds the ECO layout.

Other weaknesses are listed in section 10 of the Jacana-FXR
integration notes. Among them, the rtl check rests part of
each partition's compare points on random runs, and the DRC deck checks
a sample of windows. ``make handoff`` was not part of the two runs at
4cd4037. The port slack of the hand-off views in the integration notes
(section 3.2) comes from ``make handoff`` at commit 44a0195, which
precedes the ECO's present reset tap (run record of the partition ECO,
section 2). The views of the release must be written by
``make handoff`` from the rebuilt layouts.

4 Rebuilding
============

The release is rebuilt from a clean checkout of commit 4cd4037, or of
the release commit, which differs from it only in documents and run
records. ``build/`` must be a link to an empty folder outside the
checkout. ``make signoff`` then builds both revisions to GDS and runs
the four sign-offs and the own checks, which took 1 h 48 min in the
recorded run. ``make release`` then runs the release bars in the same
checkout.
