.. ----------------------------------------------------------------------
.. deep_layout.rst    Layout of the deep-buffer derivative, releases 1.4 and 1.5
.. ----------------------------------------------------------------------

===========================================================
Run record: deep-buffer derivative, releases 1.4 and 1.5
===========================================================

1 Build
=======

The derivative's two levels, ``fxr_recon_deep`` and ``fxr_top_deep``,
run the base's RTL with ``FXR_EB_DEPTH=1024`` and the base's stage
scripts (``make layout-deep``). The Makefile's deep block gives them
their folders, the top's abstract and partition power, and the top's
grid settings. Macros, pins, the top's feed points and the grid's
offsets are found by query from the layout. The base's synthesized
netlist, floorplan, placement, DEF and GDS of both levels were rebuilt
after every flow change of this record and compared with ``cmp``
against the release 1.3 build: all equal.

A whole layout of both deep levels takes about four minutes at eight
threads (partition 1 min 10 s).

2 Partition
===========

The first synthesis gave 20,436 cells and 5,552 registers, against
14,488 and 4,001 in the base. At the floorplan 20,428 cells and the
eight macros take 5,675 um2, so the base's rule (54%, 2.5:1, core height
in 2.16 um steps) gives a 162.162 x 64.8 um core and a 166.482 x 69.12
um die, 11,507 um2. That is over the 11,000 um2 goal of the derivative's
limits, which was set from the estimate. The goal is listed in
``signoff/pending``, and the design plan, section 13.5, derives the growth.

The eight macros stand as one row of four back-to-back pairs against the
north edge. The first route left 809 violations::

   Violations left: 387 Metal Spacing on M4, 104 Lef58EolKeepOut on M4,
   102 Lef58SpacingEndOfLine on M4, 75 Short on M4, 47 Corner Spacing on M4,
   28 Lef58EolKeepOut on M5, 16 Short on M6, 14 Cut Spacing on V5.

All but 16 lay on the pin edges of the second pair (x = 57.5 and 74.2
um). With four pairs 34.74 um apart, the pin edges meet every phase of
the M5 tracks (0.048 um), and where a track ran over the pins the router
dropped vias onto them, whose M4 enclosure reached the macro's own supply
rails. An M5 keep-out over each macro's pin edge, as the top has over
its SRAMs, left no violation. The base's two pairs had routed clean
without it and keep their layout.

Sign-off's power and drop checks cannot run on a floorplan alone
(``-D stage=floorplan`` stopped with "extraction found no routed net"),
so each level's first floorplan was taken through routing unchanged and
judged there. The partition's grid is the base's (M5 every 1.35 um, M6
pins every 5.4 um). Sign-off of the first routed partition read 64.07 mW and a drop of
0.251% (VSS, 1.76 mV at the second macro's supply pins) against 0.4%,
so the grid was kept. The drop of the base partition is 0.248% at 34.29
mW. The macros draw most of the current, and each has its own M5 straps.

3 Top grid
==========

The top's outline by the base's rule is 237.6 x 324.0 um (76,982 um2,
1.36:1, 10.8 um channels), over the 75,000 um2 goal for the partition's
reason alone. The first route with the base's grid read, at 322.18 mW::

   fail drop/VDD: 2.6866 % (at most 1.6), 18.8 mV at u_recon_3 (99.657, 285.477)
   fail drop/VSS: 2.9571 % (at most 1.6), 20.7 mV at u_recon_0 (99.657, 285.093)

Sign-off takes each partition's 64.07 mW (91.5 mA) from the partition's
M6 pins at its centre column, x = 99.657 um. The current map shows the
path: 5 to 6 mA along each pin to the nearest M7 strap of its net, up M7
to M8, then up to 10 um along M8 to the nearest M9 strap of the net. The
bump columns stand at 87.5 and 112.5 um, so the centre column lies
almost midway between two of them. In the base it lies 4 um from one.

Each trial below was a whole top layout in a build folder of its own,
judged by ``signoff run --only power,ir``. Where the M9 straps moved,
the run read a copy of the deep top's configuration whose feed points
``scripts/power_sources.py`` wrote from that trial's DEF.

================================================ ========= ========= ==============================
Grid over the deep partitions                    VDD       VSS       Note
================================================ ========= ========= ==============================
base: M7 2.7 um, M8 1.4 um every 5 um, one M9    2.69%     2.96%     first floorplan
pair a bump column
M7 1.8 um (spacing 0.256)                        2.25%     2.52%     M6 and M7 runs shorter
M8 2.0 um every 6 um                             2.43%     2.70%     M8 is at its widest
both                                             2.03%     2.29%
both, two M9 straps of each net under each pad   1.46%     1.80%     M8 run halved
as above, M7 1.35 um (spacing 0.131)             1.68%     1.42%     M7 crowds signals: setup
                                                                     margin 152 to 10 ps,
                                                                     1,500 more cells
as above, M9 2.0 um                              1.59%     1.39%
M7 1.8 um centred on the partitions' middle,     1.41%     1.44%     chosen; setup margin as
spacing 0.072, M8 2.0 um, two M9 straps 2.0 um                       before (153.8 ps)
a net under each pad
================================================ ========= ========= ==============================

The drop moved between VDD and VSS with the distance from the centre
column to each net's nearest M7 strap: at 0.24 um VDD read 1.46% and
VSS at 0.56 um 1.80%. The chosen grid stands one strap pair on either
side of the column, 0.31 um from it, computed from the partition's width.
It rests on sign-off's load model as the base's grid did (run record of
the top power grid, section 4). The partition's cells in fact feed the
pins along their whole length.

4 Release run and hold
======================

One clean checkout of commit a53a393 with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--record``. Its base and ECO layouts, with
the base's synthesized netlists, are release 1.3's byte for byte
(``cmp`` on ``synth.v``, ``final.v``, ``final.def`` and ``final.gds`` of
every base and ECO level), and their verdicts are release 1.3's. The
derivative gave::

   SIGNOFF OPEN fxr_recon_deep (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fxr_top_deep (not signed off): 26 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   fail hold/func/FF: -0.000761 ns (at least 0), u_deskew_1.in_block[66]$_DFF_P_/QN to u_deskew_1.u_sram_even.u_macro/wdata_in[0]; 3 of 12611 endpoints miss, by 0.001585 ns in all

The flow's own final report of that top had read +0.5 ps of hold at FF,
and the own flat timing read -0.8 ps on the same pins. The top repairs
hold at global route with 10 ps in hand, which the base top keeps at
+5.6 ps. Two repair margins were tried on the deep top, each judged by
``signoff run --only slack``:

============== ============ ============= ==========================
Hold margin    Top cells    Hold at FF    Setup at SS
============== ============ ============= ==========================
10 ps          23,866       -0.76 ps      +189.2 ps
12 ps          24,367       +0.45 ps      +190.4 ps
16 ps          25,765       +6.2 ps       +188.8 ps
============== ============ ============= ==========================

Commit 72bd7f8 sets 16 ps for the deep top alone. Its full sign-off, in
the working build on the release run's deep partition, passed slack and
every other check but the two open ones (levels, goals). Its own checks
read +20.0 ps setup and +4.6 ps hold flat over both levels, 400.7 ps of
insertion delay and 79.5 ps of skew (``make checks-deep``: CHECKS OPEN,
the open item being the base's hold-cell and power goals).

A second clean checkout, of commit 395549b (72bd7f8 and later records,
documents and the ECO top's frozen-check note), with an empty
``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` (94 minutes,
exit status 0), ``make release`` (77 minutes), ``make handoff`` and
``make release-pins`` against release 1.3. This run is release 1.4.
The base and ECO files named above are again release 1.3's byte for
byte, and the deep partition's and deep top's DEF and GDS are those of
the working builds (``cmp``). ``--record`` left ``runs/signoff.csv``
unchanged. The derivative gave::

   SIGNOFF OPEN fxr_recon_deep (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fxr_top_deep (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

and with ``--release``::

   SIGNOFF FAIL fxr_recon_deep (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fxr_top_deep (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
   fail die_area_um2: 76982 (at most 75000)
   fail fxr_recon: build/signoff/fxr_recon_deep/report.json says FAIL

The own checks of the derivative read as in the working build (flat
+20.04 ps setup and +4.64 ps hold, insertion 400.68 ps, skew 79.55 ps;
CHECKS OPEN: 5 checks, 4 pass, 1 open). ``make handoff`` (12 minutes)
wrote base and ECO views whose files equal release 1.3's, and
derivative views equal to those of the working build. ``make
release-pins`` found 0 differences at either base level, and ``make
images`` rewrote the committed pictures unchanged.

5 Outline within the die-area goals
===================================

Release 1.4 left both die-area goals open (11,507 um2 against 11,000,
76,982 um2 against 75,000) and listed them as limits that misstate the
requirements. They do not: the requirements set 54% over the core and
leave the die's margin free, and the base's 2.16 um margin on each side
costs about 1,000 um2 on the deep partition. Four outlines were tried
in the working build after release 1.4, each with the base's 2.16 um
margin on the west and east, the first three with the core unchanged
(162.162 x 64.8 um at 54.5%).

=================================== =================================== ====================================
Outline                             Result                              Cause
=================================== =================================== ====================================
No north or south margin,           the partition's finish stopped:     the pins stood on the core's M5
166.482 x 64.8 um (10,788 um2)      6 pins touch another net            strap pairs, which now reach the
                                    (RCX-0577), 52 route violations     south edge
                                    left at the south edge
The same, south pins kept off the   partition finished, sign-off slack  the outer rows' rails and implants
strap pairs                         +18.2 / +2.4 ps; the top (237.6 x   stand 0.023 um outside the outline,
                                    306.72 um) left 1,040 route         so the partition's obstruction
                                    violations, 484 shorts against the  covers its own south pins
                                    partitions at their south edges
0.54 um north and south margin,     partition routed clean and signed   0.54 um is the narrowest margin of
166.482 x 65.88 um (10,968 um2);    off, top routed clean and signed    whole rows and M2 tracks that keeps
top channels 11.88 um between the   off (below); own floorplan check    every shape inside the outline; the
partitions, 237.6 x 315.36 um       fails: macros 0.012 um off the      core's north edge at 65.34 um is no
(74,930 um2)                        north core edge, 1.08 um north of   M4 track, and the top's die ended
                                    the top's last partition            on a whole step
The same margin, core 163.566 x     both levels routed clean and        chosen: the core's north edge at
64.26 um ending on the step at      signed off, own floorplan check     64.8 um is a whole step; the top's
64.8 um, 167.886 x 65.34 um         passes (below)                      pitch is the nearest whole step,
(10,970 um2); top channels 10.26 um                                     its die ends 2.16 um above the
between the partitions, last                                            last partition
partition against the core's north
edge, 237.6 x 307.26 um
(73,005 um2)
=================================== =================================== ====================================

With the third outline's 0.54 um margin the north edge of the core is
no longer on an M4 track, so the macros stand on the track 0.012 um
below it, and the
south pins keep 0.1 um clear of each M5 strap pair. The top keeps each
partition's origin on a whole 2.16 um step, which makes the channels
between partitions 11.88 um (at most 12 um), and the lowest 10.8 um.
The top's feed points were written again from its routed DEF: its
shorter die holds 9 fewer bumps. The base's floorplans of both levels,
rebuilt after the change, are release 1.4's byte for byte (``cmp`` on
``floorplan.def``), so their later stages were not run again, and their
final DEF and GDS are release 1.4's (``cmp``).

Sign-off of the third outline's deep partition, in the working build
with ``--record``::

   SIGNOFF PASS fxr_recon_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with die area 10,968 um2, 24,363 placed cells, setup +31.7 ps at SS,
hold +1.1 ps at FF, drop 0.251% and 64.01 mW (57.45 mW of it in the
macros). The first run of the deep top beside it was stopped: its power
and drop checks read the partition's report while the partition's run
was rewriting it. The deep top's own run gave::

   SIGNOFF PASS fxr_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with die area 74,930 um2, 26,036 placed cells, setup +174.5 ps at SS,
hold +7.5 ps at FF, drop 1.49% on VDD and 1.45% on VSS (at most 1.6%,
both under ``u_recon_3``) and 322.07 mW. Both runs' figures stand in
``runs/signoff.csv``.

The own checks of the derivative (``make checks-deep``) read flat
+4.40 ps setup and +5.33 ps hold over both levels, 419.1 ps of
insertion delay and 58.2 ps of skew; scan shift and the four-state
check pass; the targets check is open on the listed hold-cell (9,448)
and power (34.74 mW) goals. The floorplan check fails on two rules
of the plan that the new outline breaks, and stays in as a miss:
the eight partition macros stand 0.012 um below the core's north
edge, where the plan has them flush with it, and the top's
northernmost partition leaves 1.08 um to the core's north edge,
where the plan allows zero or 9 to 12 um (CHECKS FAIL: 5 checks, 3
pass, 1 open, 1 fail). The derivative's hand-off
(``make handoff-revision REVISION=deep`` and ``make
handoff-pins-deep``) passed: stand-alone SDC within 1 ps, LEF pins
equal, the partition's pin edges equal (298 pins in another order along
their edge), and the top's pin order by edge equal.

The fourth outline (commit 13ef65e) keeps the 0.54 um margins and
meets both rules. The partition's core ends on the whole step at
64.8 um above the die's origin, so it is 163.566 x 64.26 um (238 rows)
and the die 167.886 x 65.34 um, 10,970 um2 at 54.5%, and the eight
macros stand flush with the core's north edge. The top sets each
partition on the whole step nearest to a 10.8 um channel above the one
below (a pitch of 75.6 um, 10.26 um between partitions) and ends its
core at the top of the last partition, 2.16 um below the die's edge:
237.6 x 307.26 um, 73,005 um2. The script stops where a channel would
leave 9 to 12 um. The feed points written from the new top's DEF equal
the third outline's, since no bump moved over or off the die. The
base's floorplan, final DEF and GDS of both levels were rebuilt and
equal release 1.4's (``cmp``). Both deep levels routed with no
violation. Their sign-off in the working build, with ``--record``::

   SIGNOFF PASS fxr_recon_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxr_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with 24,318 placed cells in the partition, setup +34.8 ps at SS, hold
+2.9 ps at FF and 64.23 mW; and 26,132 in the top, setup +163.1 ps,
hold +7.8 ps, drop 1.45% on VDD and 1.47% on VSS and 322.86 mW. The
own floorplan check passes at both levels (71 and 122 items).

6 Flat timing of the fourth outline
===================================

``make checks-deep`` on the fourth outline failed on flat timing::

   flat-timing-deep                   FAIL        func.SS: setup slack -14.1 ps

The failing paths lie inside the partitions, from
``u_phase.feed_forward[4]`` to bits of ``u_phase.increment``, through a
chain of 19 full adders: -14.11 ps to bit 4 and -13.93 ps to bit 6 in
``u_recon_2`` and ``u_recon_3`` (the ten worst paths listed are all in
those two), and -86.1 ps of total negative slack at SS. Sign-off's own timing of the partition reads +66.45 ps on
the same path, and so does the router's timer on the partition alone.
The difference is no wire and no clock: the timer adds a delay for
inputs of a gate that switch together (``Inputs that switch together:
delay 5.61`` on the first full adder), 5 to 8 ps more on each adder of
the chain, and adds it only in the flat session. Timing sessions run
by hand on the same netlists, without parasitics, give:

================================================= ============
Session (SS, func)                                Path slack
================================================= ============
Partition alone, its own constraints              +99.38 ps
Flat, the top's constraints                       +19.94 ps
Flat, without the case on the top's ``scan_en``    +99.38 ps
Flat, that case on the partitions' ``scan_en``     +99.38 ps
pins instead
Flat, the top's constraints and the partitions'   +19.94 ps
pins too
================================================= ============

The base's flat session, on the working build's sign-off netlists and
parasitics of ``fxr_recon`` and ``fxr_top``, reads +107.87 ps on the
same path with switching together on and off alike.

With parasitics the flat session reads -14.11 ps, and +66.45 ps when
switching together is turned off. So the added delay follows the
place of the functional-mode constant on ``scan_en``: set at the top's
port it appears, and set on the same net at the partitions' pins it
does not. No input of the chain comes from ``scan_en``, and the
timer's list of arcs disabled by constants (``report_disabled_edges``)
is the same inside the partitions in both flat sessions: the two lists
differ only in the top's own cells on the ``scan_en`` net. A constant
makes fewer signals switch, never more, so the reading looks like a
fault of the timer's model. It was not shown to be one, and the own
check stays as it is: its miss is listed in the README and is not
pending. The earlier outlines passed this check narrowly (+4.40 ps on
the third outline; +20.04 ps in release 1.4, on a
``u_phase.u_multiplier`` path). The chain is synthesis's choice for the
phase generator's adder, and FAx1 is the kit's only full adder, so
sizing cannot shorten it; no change of the layout was tried.

7 Release 1.5 run
=================

One clean checkout of commit 13ef65e with an empty ``build/`` ran ``make
signoff SIGNOFF_FLAGS=--record`` (107 minutes; exit status 2, since the
derivative's own checks failed), ``make release`` (91 minutes), ``make
handoff`` (12 minutes), ``make release-pins`` against release 1.3 and
``make images``. This run is release 1.5. The base's synthesized
netlists and the base's and ECO's DEF and GDS are release 1.3's byte for
byte, and the derivative's DEF and GDS those of the working build of
section 5 (``cmp``). ``--record`` left ``runs/signoff.csv`` as the
working build had recorded it at 13ef65e. The derivative gave::

   SIGNOFF PASS fxr_recon_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxr_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and with ``--release``::

   SIGNOFF PASS fxr_recon_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fxr_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The base and ECO verdicts are release 1.4's. The derivative's own
checks read as in the working build (section 6)::

   flat-timing-deep                   FAIL        func.SS: setup slack -14.1 ps
   check-targets-deep                 OPEN        25 items, 19 pass, 2 missed, 3 reported, 1 not judged
   xprop-deep                         PASS        5275 core and 561 ring samples and 66 register reads, nothing unknown
   scan-shift-deep                    PASS        fxr_recon: 4 chains, 1657 cycles, longest chain 1401; fxr_top: 20 chains, 2069 cycles, longest chain 1813
   check-floorplan-deep               PASS        fxr_recon_deep: 71 passed, 0 failed; fxr_top_deep: 122 passed, 0 failed
   CHECKS FAIL: 5 checks, 3 pass, 1 open, 1 fail

``make handoff`` wrote base and ECO views equal to release 1.3's (their
manifests are equal) and the derivative's views, whose checks passed:
the stand-alone SDC of both levels and modes within 1 ps at all three
corners, 382 and 1,282 LEF pins equal, the partition's pin edges equal
(298 pins in another order along their edge) and the top's pin order by
edge equal. ``make release-pins`` found 0 differences at either base
level. ``make images`` rewrote the derivative's layout pictures.

8 Not checked
=============

- The cause of the flat timing miss of section 6 is not settled: no
  small case was built to show the timer's switching-together delay
  following the place of a constant, and no change of the design or the
  layout was tried against it.
- The drop of a deep partition's load spread along its pins was not
  computed. Sign-off's centre-column load gives the only figure.
- The M7 straps over the partitions no longer line up with the core's
  M7 in the channels. Sign-off's DRC samples windows and need not hold
  the partitions' edges.
- Cheaper hold fixes (delay cells on the three endpoints alone, by an
  ECO on the routed top) were not tried. The 16 ps margin costs 1,899
  hold cells against the 10 ps build.
