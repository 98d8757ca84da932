.. ----------------------------------------------------------------------
.. eco_metal.rst    ECO revision in metal only, on the base's spare cells
.. ----------------------------------------------------------------------

=============================================
Run record: metal-only ECO, release 1.3
=============================================

1 Change
========

Up to release 1.2 the ECO revision (the deferred mask switch of the
interface specification, section 8) was built by adding 18 cells to the
routed base partition: 3 SDFHx1 flops and 15 gates, with one gate
removed. It needed base masks of its own. Release 1.3 builds it on the
spare cells that release 1.2 placed, so that it differs from the base
partition in metal and via layers alone. The base revision, the RTL
(frozen at 338c2ef), ``eco/rtl.patch``, the locked testbench and every
limit are those of release 1.2. The method is the design plan's section
12.

The ECO stage now runs in three sessions on the routed base partition
(``make eco-fxr_recon``):

1. ``flow/fxr_recon/eco.tcl`` reads the cones of the five registers of
   ``u_mask_select``, mapped onto the spare masters, binds each gate and
   each new register to a free spare, moves the dead gate's inputs to a
   tie net, and writes the edited DEF.
2. ``flow/fxr_recon/eco_route.tcl`` reads that DEF in a scratch session,
   turns every other net into special wiring with the same shapes, and
   routes only the changed nets on M2 to M6.
3. ``scripts/def_splice.py`` copies the changed nets' wiring into the
   edited DEF, and ``flow/fxr_recon/eco_final.tcl`` reads the result,
   checks placement and antennas, extracts and times it, and writes the
   reports of the changed nets and registers.

2 Trials
========

Each trial ran ``make eco`` on the routed base partition of release 1.2
and was judged by the ECO stage's reports and by sign-off of
``fxr_recon_eco``. The trials and their causes are listed below.

========================================= =========================================== ===========================
Trial                                     Result                                      Fix
========================================= =========================================== ===========================
Cones mapped onto the spare masters,      22 gates and 3 spare flops bound in four    cone script keeps one gate
bound to the nearest free spares          groups; frozen with ``base_layers`` passed  of each kind on the same
                                          (15 items, 0 cells added or moved, 42 nets  inputs and drops inverter
                                          rerouted); record failed on the old ECO     pairs (design review,
                                          figure only. Three inverters of the cones   R5-10)
                                          repeated one ``rst_n`` copy and a fourth
                                          inverted one of them back
Repeats and inverter pairs dropped        19 gates and 3 spare flops, 38 nets         none needed for timing
                                          rerouted, 586.0 ps setup at SS and 36.7 ps
                                          hold at FF on the changed registers (flow)
Sign-off of that build from an empty      gatesim, size and equiv could not run: the  the ECO stage builds that
build folder                              patched RTL's full-library netlist, which   netlist again; the stage
                                          sign-off reads as the synthesized netlist,  also makes its own folder
                                          was no longer built by ``make eco``, and    before the cones
                                          the cone step did not make its folder. An
                                          earlier build folder had both from release
                                          1.2, which hid the fault
========================================= =========================================== ===========================

The first trial's timing figures were not kept. The review of the plan
(design review, section 6) was held on the first trial's build.

3 Result
========

The figures below come from the ECO stage's report of the release 1.3
run (commit 6f7db04) and sign-off's frozen check of ``fxr_recon_eco``
in the same run, against release 1.2's ECO run record.

================================ ================= =================================================
Figure                           Release 1.2       Release 1.3
================================ ================= =================================================
cells added                      18                0
cells removed                    1                 0 (``_25651_`` kept, inputs tied low, output open)
cells moved or resized           0                 0
cells added or moved (goal 150)  18                0
spare gates and flops used       none              19 gates and 3 flops of groups 00, 01, 02 and 08
nets rerouted, by the stage      38                38
nets rerouted, by sign-off       41                39
base layers kept                 no                yes; V0, V6 to V9, M7 to M9 and Pad unchanged
layers changed                   all               M1 to M6 and V1 to V5; M1 only at V1 landings
longest rewired net              not kept          99.8 um (``net234``, an ``rst_n`` copy)
================================ ================= =================================================

The changed registers' worst paths before and after are listed below.
The flow's figures are the ECO stage's extraction; sign-off's are its
own extraction with 5% OCV. Release 1.2's figures are the flow's for the
changed registers and sign-off's for the loop path and the partition.

=============================================== ============= ============= ============= =============
Path                                            Release 1.2   1.3, flow     1.3, sign-off Limit
=============================================== ============= ============= ============= =============
setup at SS into the changed registers          501.2 ps      586.0 ps      587.9 ps      0
hold at FF into the changed registers           35.3 ps       36.7 ps       35.8 ps       0
loop path ``active_sel`` to ``emit_ptr[8]``,    125.6 ps      not reported  132.1 ps      0
setup at SS (155.5 ps in the base)
partition setup at SS (sign-off)                35.1 ps                     37.5 ps       0
partition hold at FF (sign-off)                 5.1 ps                      5.1 ps        0
=============================================== ============= ============= ============= =============

The longest setup path runs from ``rst_n`` through four spares into
``active_sel``. The worst hold path runs from ``u_locator.wr_mark[1]``
through one AOI21 into the spare flop that holds ``report``. The
rewired nets run up to 57.7 um for cone and register nets and 99.8 um
for an ``rst_n`` copy, against the plan's figure of about 40 um, which
``eco.lengths.rpt`` lists net by net. Every changed path keeps over 500
ps of setup, so no binding was changed for timing.

The partition's worst setup and hold paths are not changed paths, and
the partition's figures move by less than 1 ps against the base.
Sign-off counts 39 rerouted nets where the stage rewired 38 (section
3.1). In the final DEF the changed nets' wiring holds 279 V1, 305 V2,
117 V3, 77 V4 and 24 V5 vias, and its M1 shapes are the landings of the
V1 vias alone.

3.1 The net beyond the stage's list
-----------------------------------

The 39th net is ``_15222_``, which in the base joins the output of the
AO32 gate ``_25651_`` to the D input of
``u_mask_select.select_changed``. The ECO stage moves that D input to
``eco_net_10`` and then retires ``_25651_``, whose output it
disconnects. The net is left without a pin, so the stage deletes it
with its wiring (15.7 um on M2 to M4) and takes it off its list of
touched nets. That list is the route session's work list, and it is
also what ``eco.rpt`` counts as rerouted. Sign-off's frozen check counts
the removed wiring as a changed net.

The two final DEF files of the release 1.3 build were compared net by
net with ``scripts/def_wiring_diff.py``, against the stage's
``eco.nets``. The 19 added and 19 rewired nets are the 38 of the list.
Every line outside the NETS sections is equal in the two files. The
comparison gave, besides the listed nets::

   removed  _15222_: 2 pins, 15.67 um (M2 6.94 M3 0.41 M4 8.32), 9 vias -> absent  [not listed]
   def_wiring_diff: 17848 and 17866 nets; 19 added, 1 removed, 19 rewired, 0 pins; 1 not in eco.nets, 0 listed but equal

The base DEF, the ECO DEF and the stage's log show the move::

   - _15222_ ( _25651_ Y ) ( u_mask_select.select_changed$_SDFF_PP0_ D ) + USE SIGNAL
   - eco_net_10 ( spare_08_nor2x1_0 Y ) ( spare_01_oai21x1_0 A2 ) ( u_mask_select.select_changed$_SDFF_PP0_ D ) + USE SIGNAL
   eco: _25651_ retired, inputs on spare_02_low

The layout is right, since a net without pins must lose its wires. The
fault is in the stage's record: ``eco.rpt`` and ``eco.nets`` leave out
every net that the stage deletes, so the stage's count of rerouted nets
(38 in this record and in the integration notes) misses the deleted
one. A fix would list deleted nets in ``eco.rpt`` apart from
``eco.nets``, which ``scripts/def_splice.py`` reads as the nets to
splice. It was not made here, and the ECO stage's scripts and the ECO
revision's DEF and GDS files stay those of release 1.3.

4 What was run
==============

In the release 1.3 run, a clean checkout of commit 6f7db04 with an
empty build folder:

- ``make signoff SIGNOFF_FLAGS=--record`` (61 minutes): SIGNOFF PASS
  for ``fxr_recon`` (28 checks), ``fxr_top`` (29) and ``fxr_recon_eco``
  (29, frozen with ``base_layers`` among them), and SIGNOFF OPEN for
  ``fxr_top_eco`` (29 passed, frozen open as the listed fault of the
  sign-off command). The own checks of the ECO revision gave CHECKS
  OPEN, 4 of 5 passing and the power goal open as listed: flat timing
  of the ECO top with its four partitions +87.1 ps setup and +2.9 ps
  hold over both modes and corners, insertion 375.9 ps and skew
  69.1 ps; scan shift through all 20 chains in 2,063 cycles; the
  four-state reset check; and the ECO top against the base top;
- ``make release``: the release bars passed for ``fxr_recon`` (29),
  ``fxr_top`` (30) and ``fxr_recon_eco`` (30), and failed for
  ``fxr_top_eco`` on the frozen item alone (30 passed);
- ``make handoff``: every hand-off SDC check passed, and the pin orders
  and LEF pins of both revisions are equal. The ECO partition's LEF
  holds the same pins and obstructions as the base's, with the supply
  pins listed first, since its database was read from DEF;
- ``make release-pins`` against release 1.2's base views, written again
  from commit 202872d in a clean checkout: 0 differences at either
  level. That build's base DEF and GDS files equal release 1.3's byte
  for byte;
- ``make scan-shift-eco-cases``: the chain list without
  ``spare_08_sdfhx1_0`` is refused (chain 0 arrives after 1,008
  cycles, against 1,007 expected);
- ``make spare-inventory``: the spares left at each level (integration
  notes, section 12.2);
- ``make images``: ``doc/images/eco_fxr_recon.svg`` draws the spares
  used, the retired gate and the rewired nets by layer; the other
  pictures came out equal to release 1.2's.

5 Not checked
=============

- The two partitions' GDS files were not compared layer by layer.
  Sign-off's frozen check compares the final layouts' cells, places,
  fill and wiring on the kept layers with the base's, and the GDS is
  streamed from that layout.
- A second change on top of this one was not tried. The ECO stage
  starts from the base database.
- The ECO top stays not signed off, on its frozen item alone (a fault
  of the sign-off command, ``signoff/pending``).
