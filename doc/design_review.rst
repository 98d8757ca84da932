.. ----------------------------------------------------------------------
.. design_review.rst    Plan review findings and their covers
.. ----------------------------------------------------------------------

========================
Jacana-FXR design review
========================

1 Review
========

The plan was reviewed before design work began, by reading it against
the block's requirements and working concrete cases through it step by
step. The cases covered area and pin counts against the floorplan,
timing budgets across the boundaries and corners, the clock and power
plans, and the design's own hazards. Findings DR-01 to DR-11 come from
the first review, and R2-1 to R2-4 from a second review of the revised
plan. Each of their fixes is in the plan or in the interface
specification. Nothing was run at that point. The cover column of
section 2 gives each test or run and its result on the commits of the
first sign-off and the runs after it.

Later reviews follow the same method. R3-1 to R3-4 come from a review
of the changed clock plan of release 1.1 (section 4), R4-1 to R4-11
from a review of the spare cells of release 1.2 (section 5), R5-1 to
R5-11 from a review of the metal-only change (section 6), and R6-1 to
R6-10 from a review of the deep-buffer derivative (section 7), which
also carries DV-01 to DV-04 from the review of the derivative's
architecture.

2 Findings
==========

The findings are listed below with their failing case, severity, fix
and cover.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - At n = 1023 a loop that holds a crunched fill of 256 blocks makes
       an instance with 10 available slots arrive 256 blocks (154 cycles)
       after one with 20, the whole deskew depth. With one slot the lag
       is about 4,860 blocks.
     - serious
     - The loop holds the latency, fill x R, at 256 positions. The
       deskew depth is shared between residual skew, two latency bands
       and jitter (plan, sections 3 and 4).
     - bench runs test=mixed10 and test=mixed1 (20/20/20/10 and
       20/20/20/1 at n = 1, aligned, no REALIGN after alignment, streams
       matched): pass
   * - DR-02
     - A ratio of 20/k leaves out the overhead block. It runs 4.8% fast
       at n = 1 and k = 10, 90% fast at k = 1 and is undefined at k = 0.
       A locator that checks the spacing field on the crunched stream,
       where overhead comes every kn+1 blocks, never locks.
     - serious
     - The divider computes (20n+1)/(kn+1). The locator expects kn+1
       blocks, with k from the mask that the received C bit names. The
       case k = 0 is specified (interface specification, section 4.3).
     - bench run test=fill (k = 20, 10, 1 and 0 at n = 1, lock and a
       steady FILL) and the long partition bench at n = 1023 (k20, k1):
       pass
   * - DR-03
     - A response cannot leave in its command's slot, because the
       crossing into ``clk``, the register access and the crossing back
       take three to four ring cycles. The ring has no backpressure, so a
       second command to a busy stop overwrites the held fields or is
       lost.
     - serious
     - The stop takes its own commands off the ring, one in flight. A
       command to a busy stop gets BUSY in its own slot, and a response
       waits for free slots. The interface specification, section 6.3,
       gives the round trip and the master's rules.
     - bench run test=ring (every target and register, back-to-back
       words, two commands to one stop, target 5): pass
   * - DR-04
     - With a toggle handshake, a reset of one side alone leaves the
       toggles unequal. A ring reset makes the core run a command with
       cleared fields and return an unasked response, and a core reset
       replays the last command (a mask-select write, for example).
     - serious
     - Four-phase handshake with levels idle low. After its own reset
       each side waits for the other's level to be low. Each reset lasts
       at least 30 ns.
     - bench runs test=reset_core, test=reset_ring and test=reset_both
       (30 ns resets swept over a ring transfer, access after release):
       pass
   * - DR-05
     - The locator sees a multiframe start when the block is written,
       but the mask acts when it leaves one buffer latency later.
       Switching on the locator's signals applies the new mask to old
       blocks, the read pointer slips, and an overhead position gets a
       data block.
     - serious
     - The base netlist keeps read-side registers (STATUS.MF_NEXT and
       STATUS.TX_C). The active select is one flop in
       ``fxr_mask_select``, and the change's gates sit on its D input.
     - read-side registers in the base RTL; STATUS.MF_NEXT read in every
       cycle by ``make mf-next-recon-bench`` and over the ring by
       ``make mf-next-bench``, both in CI (pass); the ECO revision takes
       the switch at the flag, and ``make eco-bench`` passes its
       ``resize``, ``eco_cases`` and ``empty`` runs
   * - DR-06
     - Two facing macro pairs in the partition left channels of about
       6 um, 2 um of rows after halos. Rows under 14 um beside a macro
       get no well taps, so hold buffers there are illegal. A 5 um west
       margin at the top fails the same way for the input buffers and
       the clock trunk.
     - serious
     - Every gap beside a macro or partition is zero or at least 16 um,
       and 18 um between facing pins. The top's west margin is 16 um, and
       the die is about 204 x 262 um.
     - sign-off placement tap rule on both routed levels and the early
       run in CI, and the floorplan check with its twelve refused cases:
       pass
   * - DR-07
     - At k = 20 with a centred buffer, a demapper pause of 160 cycles
       lets the read pointer reach the write pointer after 154 cycles.
       One address is read and written in one cycle, and then a stale
       lap is replayed whose parity still matches.
     - moderate
     - Registered fill compare every cycle, outside the one-cycle
       update, against 8 and 504 blocks. A breach returns the read side
       to IDLE with error control blocks, then it re-centres (interface
       specification, section 4.3).
     - bench run test=buffer (pause and burst past each limit, BREACH
       counts, no stale block): pass
   * - DR-08
     - The emit count is 1 or 2 in every cycle, delivered or not, so a
       throughput figure taken from ``dmx_count`` prints 5.000 even when
       a block is lost every multiframe.
     - moderate
     - The workload counts, per instance, the blocks matched in order
       against the model from one multiframe after ``dmx_aligned``,
       stops at the first mismatch and prints the least of the four.
     - bench run test=workload (FIGURE 5.000); a repeated, a skipped and
       a lost-flag block injected into a scratch copy each gave 0.000
   * - DR-09
     - The 24 macros draw about 0.9 W/mm2 over the die and the block
       near 2 W/mm2. With the two rails alternating every 50 um, each
       rail's feed points are 100 um apart, and the top alone exceeds
       its share of the drop.
     - moderate
     - Each rail's feed points are at most 50 um apart. The limit is
       split 0.4% in the partition and 1.6% in the top. The mesh is sized
       at the first floorplan.
     - sign-off ir: partition 0.25% against 0.4%, top 1.49% against 1.6%
       after the grid change (runs/top_power_grid.rst)
   * - DR-10
     - The partition's units sum to 20,200 cells, leaving 800 under the
       estimate for about 2,700 repair cells. The top comes to about
       19,000 and the whole to about 110,000, close to the machine's
       memory for one sign-off.
     - moderate
     - Estimates carry the repair cells, and the depth is decided on
       the placed count. Macro clock pins join the register tree. The
       top's sign-off runs alone with DRC last, and the four sign-offs
       run in series.
     - run records first_full_flow (placed counts) and first_signoff (top
       run 28 min, 7.0 GB peak): done
   * - DR-11
     - At a depth of 768 a bank has three macros, which the top address
       bit cannot select, and the pointer would need a modulo wrap
       inside the one-cycle update.
     - minor
     - EB_DEPTH is 512 or 1,024. A depth of 256 is excluded as well
       (R2-4).
     - elaboration check of EB_DEPTH, refused at 256 and 768 by the depth
       cases in CI: pass
   * - R2-1
     - A stop that puts a two-word response's header into a single empty
       slot must forward an upstream header in the next slot. With one
       forwarding register it either loses that header or splits its own
       response.
     - serious
     - Two forwarding registers give one word of lookahead, and a
       two-word response starts only in two consecutive empty slots
       (interface specification, section 6.3).
     - bench run test=ring with upstream words after every empty slot,
       and the ring checker that predicts every slot: pass
   * - R2-2
     - If the divider restarts only on register writes, the functional
       change's switch at a multiframe boundary keeps R at 1.0 where it
       should be about 2.0 (n = 1023, k from 20 to 10). The loop then
       holds 256 blocks as 256 positions, and the instance arrives 256
       positions late.
     - serious
     - The base RTL restarts the divider on every change of the active
       select, whatever its cause.
     - bench run test=masks (RATIO_READY falls and rises on a change of
       the select): pass; the functional change's own run is not built
       yet
   * - R2-3
     - During a resize the rate word and the ratio belong to different
       masks. From 20 to 10 slots, the new rate word with the old ratio
       (5/6 x 1) gives the minimum rate, so the old blocks take 256
       cycles instead of 154 and fall 171 positions behind. The old rate
       word with the new ratio (5/3 x 2) saturates.
     - serious
     - From the change until the ratio and a new rate word both belong
       to the new mask, the increment is held and the integral term
       frozen (STATUS.RATE_HOLD, interface specification, section 4.5).
     - bench run test=masks (RATE_HOLD until a new rate word) and the
       long bench's k1 run (rate held within its bound): pass
   * - R2-4
     - At an EB_DEPTH of 256 the target is 128 positions, which at
       n = 1023 and k = 1 is a fill of 6.4 blocks, below the low limit of
       8. The instance re-centres for ever, while a test at n = 1 passes
       with 12.2 blocks.
     - moderate
     - A depth of 256 is excluded, and EB_DEPTH is 512 or 1,024.
     - EB_DEPTH 512 and the depth cases in CI; the long bench's k1 run at
       n = 1023 holds a fill of 13 blocks for a target of 12.8: pass

3 Review of the first sign-off
==============================

The first sign-off of both levels (run record of the first sign-off)
was reviewed in the same way. Its findings are listed below with their
fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1-1
     - The hand-off holds the partition's LEF and Liberty but none for
       the top, which chip integration places.
     - serious
     - make handoff writes the top's LEF and its Liberty at SS, TT and
       FF from the final database, one corner a session, for both
       revisions.
     - make handoff-views: both levels of both revisions built, every
       LEF pin checked against the final layout: pass
   * - S1-2
     - The constraints read the sign-off command's helper by an absolute
       path for the port budgets, so the SDC in the hand-off does not
       stand alone on another machine.
     - serious
     - make handoff writes a stand-alone SDC for each level, mode and
       revision, with the budgets resolved on the final tree, and reads
       it back in a fresh timing session against the hand-off netlist
       and SPEF.
     - the same slack as the project's constraints within 1 ps on every
       port bus at SS, TT and FF (largest gap 0.90 ps), and five broken
       SDC files refused (make handoff-cases): pass
   * - S1-3
     - The README explains the top's 28,731 placed cells, against an
       estimate of 15,000, as buffers added in layout, and no run shows
       that.
     - moderate
     - The routed layouts are counted by class (run record of placed
       cells by class); the README and the plan give the measured
       counts.
     - 18,321 synthesized cells, 4,042 hold and delay cells and 5,307
       repair and port buffers at the top; taps and end caps are outside
       the count
   * - S1-4
     - Five of 30 mutants of the top survived the bench (bar 26): the
       slot round counter, an SRAM read enable, the alignment's
       multiframe-flag compare, the multiplier and the divider shifter.
     - serious
     - The bench gained the spacing run and stricter checks on the
       ring, the resets and the rate word.
     - mutant checks at commit 0af995a: top 27 of 30 (bar 26) and 17 of
       20 in control logic (bar 14), partition 28 of 30 and 17 of 20,
       survivors in the run record of mutants: pass

4 Review of the macro clock lead
================================

For release 1.1 the macros' clock pins were moved ahead of their
registers (plan, section 8.3). The changed plan was reviewed against
the requirements alone, in the same way, before the release was built.
The findings are listed below with their fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R3-1
     - The leaf nearest a macro can drive gated registers, such as the
       deskew sideband beside each pair of top macros. A macro fed from
       a gated net would miss every read in the cycles when that row
       group is idle, and shift mode and static timing would hide it.
     - serious
     - The tap is searched on the macro's own clock net through
       buffers alone, so the leaf and the two levels above it are
       ungated (plan, section 8.3 states it).
     - sign-off rtl and equiv checks of release 1.1: 584 of 584 macro
       inputs of each partition revision, the two clock pins of every
       macro among them, proved equal to the RTL; gate simulation of the
       bench, the workload included: pass
   * - R3-2
     - Nothing bounds the lead. Two skipped levels less one level of
       feed give 0 to 60 ps, and a long feed could make it negative,
       all inside the 100 ps skew with the registers.
     - moderate
     - None beyond the requirement's bound. The skew over every register
       and macro clock pin of both levels is the limit, and the flat
       timing check measures it with the macros included.
     - flat timing of release 1.1 (make checks) over every register and
       macro clock pin of both levels: 89.9 ps at SS (the earliest sink an
       SRAM clock pin), 48.1 ps at FF: pass
   * - R3-3
     - A lead of 17 to 34 ps under OCV cannot cover the macro inputs'
       58 ps of hold and uncertainty. Registers on other leaves can see
       a smaller or negative lead.
     - moderate
     - The plan says that the lead reduces the hold cells. Hold repair
       still covers every macro input, and the pin channels keep room
       for five hold cells an input.
     - sign-off hold of release 1.1 at SS and FF, every macro input
       included: +3.8 ps partition, +5.6 ps top, +3.4 ps flat: pass.
       Hold cells on macro inputs fell from 410 to 0 in the partition
       and from 24 to 5 at the top (routed DEF of each release)
   * - R3-4
     - The change reopens the signed-off base of both levels, and on the
       frozen ECO database it would exceed the 150-cell budget.
     - moderate
     - The base of both revisions is rebuilt, the ECO script is applied
       to the new base, and all four configurations are signed off
       again.
     - make signoff of both revisions at release 1.1 and the ECO's frozen
       check on the new base (18 added, 2 removed, 0 moved): base PASS at
       both levels, ECO partition PASS, ECO top open on the frozen tool
       item alone

5 Review of the spare cells
===========================

For release 1.2 both levels carry spare cells (plan, section 7.3). The
spare plan, its placement script and the requirements were given to a
reviewer who had no part in them, with a trial build of the first
version of the plan. The findings are listed below with their fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R4-1
     - The 34 spare flops reshaped the partition's tree, and one SRAM
       fed two levels above its nearest leaf came 99.6 ps ahead of the
       latest register. Flat skew, which runs about 10 ps above the
       partition's, would pass the 100 ps limit.
     - serious
     - The SRAM feed moves one net down the same path while the SRAM is
       more than 75 ps ahead of the latest register at SS (plan, section
       8.3).
     - flat timing of the release 1.2 run (make checks) over every
       register, spare flop and SRAM clock pin of both levels: skew
       69.4 ps at SS (89.9 ps in release 1.1): pass. The routed
       partition's own skew in the flow is 78.8 ps
   * - R4-2
     - One group of the first mix (two inverters, one AO22) cannot hold
       the enable logic of two registers, since the scan flop has only
       QN and each enable takes an AO22 and two inverters.
     - serious
     - The mix has four inverters and two AO22 (plan, section 7.3). A
       change larger than one group takes a second group: 95.2% of the
       partition's registers and 97.5% of the top's have two groups
       within 20 um.
     - make checks, targets: every group holds the full mix at both
       levels of both revisions: 17 of 17 and 56 of 56 complete, the
       largest distance from a register 13.4 um and 14.0 um, in the
       release 1.2 run: pass
   * - R4-3
     - A metal-only change cannot add hold cells, and a new short path
       through a spare gate into a spare flop can fail hold at FF.
     - moderate
     - Each group holds one hold cell (``HB1xp67``), the cell that hold
       repair uses.
     - the mix check above. A change's own hold is for its own
       sign-off
   * - R4-4
     - Every spare is LVT at x1 drive. A change inside the one-cycle
       update loop, with the least setup margin, would add tens of ps.
     - moderate
     - The plan states that the spares serve control logic with room
       in its timing, and that a change in the loop is made as the
       functional change was, with new cells. Section 12.7 derives the
       rule from the release 1.3 figures (R5-3).
     - plan, sections 7.3 and 12.7 (no test)
   * - R4-5
     - No spare flop is on ``ring_clk``, so a change in the ring stop
       needs both a tree and a chain edit.
     - moderate
     - The top adds one group beside the ``ring_clk`` registers, whose
       flops are sinks of that tree and cells of chain 19.
     - release 1.2 layout: group 55 at the top has both flops on
       ``ring_clk``, and chain 19 grew from 168 to 170 flops; the scan
       shift check flushed all 20 chains (SCAN SHIFT PASS)
   * - R4-6
     - The spare flops toggle on the 937.5 MHz tree and add clock power
       to a block that already misses the 28.5 mW power goal.
     - moderate
     - The plan states the cost, and the power goal's pending row gives
       the release 1.2 figure.
     - sign-off power of the release 1.2 run: block standard-cell power
       30.68 mW against 30.31 mW in release 1.1, listed as a miss in
       ``signoff/pending`` (targets check OPEN)
   * - R4-7
     - The plan's top counts did not match the placement script's log,
       and the plan said that each channel gets a line of groups, while
       groups follow the registers.
     - minor
     - The plan quotes the run that made its counts and says that
       channel groups follow register coverage.
     - plan, section 7.3, against the log of the release 1.2 placement
   * - R4-8
     - The script's header named a procedure that does not exist, and
       its sample step was typed in apart from the row count.
     - minor
     - The header is corrected and the step is eight row heights.
     - flow/spares.tcl
   * - R4-9
     - A crowded spot could scatter a group's cells far from its place
       without a message, and an SRAM without a pin band would pass
       silently.
     - minor
     - The script stops on a cell more than 3 um from its group's
       place and on an SRAM whose pins are not on one edge.
     - placement log of release 1.2: no stop, 4 bands in the partition
       and 8 at the top
   * - R4-10
     - Each tie cell drives 32 pins on a dont_touch net, and every repair
       pass warns about it, which can hide a real tie warning.
     - minor
     - The warning is recorded as expected, with its count, in the
       tools' log excerpts.
     - tools log excerpts, section 8
   * - R4-11
     - Reusing the functional change's script for a metal-only change
       would remove and re-place fill and run repair, which breaks the
       base layers.
     - minor
     - The plan states that a metal-only change only connects pins and
       reroutes the touched nets, with no placement, fill or repair.
     - sign-off of ``fxr_recon_eco`` in the release 1.3 run, whose
       frozen check keeps ``base_layers`` (plan, section 12)

6 Review of the metal-only change
=================================

For release 1.3 the functional change is made on the spare cells (plan,
section 12). The plan's new section, its scripts, a trial build and the
requirements were given to a reviewer who had no part in them. The
findings are listed below with their fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R5-1
     - The plan's first figures came from a trial run of an earlier
       binding script. The committed script binds 6 of the 22 gates
       differently, so ``make eco`` would not give them back, and the
       loop figures were in no stored report.
     - moderate
     - The plan quotes the release 1.3 run, built from the committed
       scripts, and the sign-off timing of the loop path.
     - release 1.3 clean run (run record of the metal-only change)
   * - R5-2
     - The plan said that spare nets run up to about 25 um and a stage
       takes 16 to 38 ps. In the trial five cone nets ran 33 to 37 um,
       the spare flops' QN nets grew from about 2 to 40 um, and one stage
       took 41.3 ps.
     - moderate
     - The plan gives nets of up to about 40 um and 20 to 43 ps a stage,
       and the ECO stage writes every changed net's routed length.
     - ECO stage of the release 1.3 run (``eco.lengths.rpt``)
   * - R5-3
     - The rule for spares or new cells counted added stages only. The
       trial added no stage to the one-cycle loop, yet its worst path
       lost 25.5 ps at sign-off through two new loads on
       ``active_sel``'s QN, so the loop could not take the stage that the
       rule allowed.
     - moderate
     - The rule charges 30 ps for each net that gains spare loads and
       43 ps for each stage, and the plan concludes that a change inside
       the loop is made with new cells.
     - plan, section 12.7, and the loop path's sign-off slack in the
       release 1.3 run
   * - R5-4
     - The ECO's scan case fed the base's chain list as a stale input.
       The ECO's list now equals the base's, so the case could not fail.
     - moderate
     - The case leaves the first spare flop that the change uses out of
       the chain list.
     - ``make scan-shift-eco-cases``: short_chains refused
   * - R5-5
     - The plan's row for the release 1.2 ECO gave 560.8 and 35.9 ps,
       which are the release 1.0 figures. The release 1.2 ECO stage gave
       501.2 and 35.3 ps.
     - minor
     - The row is corrected.
     - release 1.2 ECO stage report
   * - R5-6
     - The plan said that none of the 15 full-library gates is held by
       a group, while six of them are.
     - minor
     - The plan says that nine of them are of masters that no group
       holds.
     - plan, section 12.1
   * - R5-7
     - The plan said that ``_25651_`` joins the spare inventory, but the
       binding script takes only cells of the groups, and AO32 is not in
       the mapping's library.
     - minor
     - The plan says that the inventory report lists the gate as retired
       and that a later change binds it by name.
     - ``make spare-inventory`` on the release 1.3 layouts
   * - R5-8
     - The plan named a spare flop's QN path as the shortest for hold.
       The worst hold path at FF runs from the locator's mark through
       one AOI21 into a spare flop.
     - minor
     - The plan names that path.
     - ECO stage hold report of the release 1.3 run
   * - R5-9
     - The plan did not say what is left for a later change. Within 20 um
       of the select the AOI21 and OAI21 are used up, and the binding
       script always starts from the base database.
     - moderate
     - The plan (section 12.8) and the integration notes give the
       inventory left at each level and near the select, and state what a
       second change needs.
     - ``make spare-inventory`` on the release 1.3 layouts
   * - R5-10
     - Three of the eight inverters of the mapped cones inverted the same
       ``rst_n`` copy, and a fourth inverted one of them back, which cost
       four spares and two stages.
     - minor
     - The cone script keeps one gate of each kind on the same inputs and
       drops inverter pairs: 22 gates became 19.
     - ECO stage of the release 1.3 run, with sign-off's equiv and rtl
       checks of ``fxr_recon_eco``
   * - R5-11
     - The plan said that the change reads STATUS.TX_C on the read side,
       while the patch reads the locator's C bit, mark and lock, as the
       interface specification, section 8.1, says.
     - minor
     - The plan's table of section 11 lists the signals that the patch
       reads.
     - plan, section 11

7 Review of the deep-buffer derivative
======================================

Section 13 of the plan (the deep-buffer derivative), with the parts of
its sections 3 and 6 and of the interface specification, section 4.3,
that changed for it, was reviewed by reading, in one pass over ordinary
operation, limits and budgets. It was read against the requirements,
the RTL (the package, the elastic buffer and every user of EB_DEPTH),
the reference model, the locked testbench, the derivative's two limits
files, the Makefile and the floorplan, power grid and finish scripts of
both levels as they apply to the derivative, and the base's sign-off
figures and closure record. Every figure and derivation that section 13
held at the review was recomputed by hand. Figures added since from
runs name their run records and were not recomputed. Nothing was run for the review, and each cover
below is marked run or not yet run as the committed run records show
it. Where a finding was a textual error, the text of the plan was
corrected in the same change. DV-01 to DV-04 come from the review of the
derivative's architecture and are listed with the fix that the plan
adopted.

The findings are listed below with their severity.

.. list-table::
   :header-rows: 1
   :widths: 9 11 80

   * - Id
     - Severity
     - Finding
   * - DV-01
     - serious
     - A latency target of half the buffer fails two runs of the locked
       testbench
   * - DV-02
     - serious
     - The grids were sized for 2 mW a macro, while sign-off charges
       about 7.2 mW
   * - DV-03
     - moderate
     - Cell names of the derivative's own cannot run the locked testbench
   * - DV-04
     - moderate
     - The derivative's limits had no outline and accepted any area
   * - R6-1
     - serious
     - The top's grid over the deep partitions is the base's, so
       sign-off's drop comes to about 2.4 to 2.8% against 1.6%
   * - R6-2
     - serious
     - No make target signs off, checks or hands off the derivative's
       levels, so the targets that the own checks measure are never
       measured on it
   * - R6-3
     - moderate
     - The two open die-area goals have no pending row, and no attempt to
       meet them is recorded
   * - R6-4
     - moderate
     - Run figures of section 13 name no run record, and one sentence
       cited a record that does not exist
   * - R6-5
     - moderate
     - The block's standard-cell power goal is said to be held for the
       derivative, which its own estimate misses by about 6 mW
   * - R6-6
     - minor
     - The base's power figures came from early runs and did not multiply
       out
   * - R6-7
     - minor
     - The deep partition adds eight macro clock pins, not four
   * - R6-8
     - minor
     - The pause drain at n = 1023 and k = 1 is 0.083 blocks a cycle, not
       0.084
   * - R6-9
     - minor
     - The core quoted for the 11,000 um2 goal gives 11,000.2 um2 and lies
       off the site grid
   * - R6-10
     - minor
     - Synthesized cell counts include the macros in section 13 and leave
       them out in section 6, without saying so

7.1 DV-01 Latency target at 1,024 blocks
----------------------------------------

:Case: With the target at half the buffer, 512 positions at 1,024, the
   target fill with no available slot at a spacing of 2 (R = 41) is
   12.5 blocks, at least the centring minimum of 10. The partition
   centres and the group aligns, where the locked fill run expects
   CENTRE_FAIL and no alignment. At k = 1 and n = 1 the target fill is
   48.8 blocks, 40.8 above the low limit, which the buffer run's
   260-cycle pause drains in about 257 cycles, so a latency high in its
   band outlasts the pause without the breach that the run expects.
:Fix: The latency target is 256 positions at both depths, and the high
   limit is EB_DEPTH - 8, 1,016 blocks at 1,024 (the plan, sections 3
   and 13.2, and the interface specification, section 4.3). The package
   sets LATENCY_TARGET to 256 for the phase generator and the centring
   logic, and the model takes its depth and high limit from the same
   define. All the added depth is burst headroom, 760 blocks above the
   target fill at k = 20 against 248 in the base.
:Cover: Every run of the locked testbench at the derivative's depth: all
   twelve passed in the bench checks of ``fxr_recon_deep`` and
   ``fxr_top_deep`` in the release 1.4 and 1.5 runs. The burst case (``make
   burst-case``) rides bursts at k = 20, 10 and 1 at 1,024 blocks, with
   alignment and data held, and each breaches at 512. Its headroom search
   measured every burst and pause within 6 cycles of the plan's derivation
   (the burst run record). Run.

7.2 DV-02 Power as sign-off charges it
--------------------------------------

:Case: Sign-off adds the limits' 2 mW of access to the macro model's
   clock-pin energy, about 5.2 mW at 937.5 MHz. The base partition
   reads 34.3 mW at sign-off with 5.55 mW of standard cells, 7.2 mW a
   macro. A deep partition then draws about 64 mW and the deep top about
   320 mW. The base top held 1.49% of its 1.6% at 34.46 mW a partition in the
   run record of the top power grid (1.48% at 34.3 mW in the release 1.3
   sign-off),
   so the same mesh under about 1.9 times the current exceeds its share.
:Fix: The plan, section 13.7, budgets 7.2 mW a macro, about 64 mW a
   partition and about 320 mW for the deep top. The partition keeps the
   base's grid, whose first routed floorplan read 0.251%. The deep top's
   grid is sized for the centre-column load (R6-1), and both drop analyses
   of the top's flow charge each deep partition 64 mW.
:Cover: Sign-off's power and ir groups on each level's first floorplan,
   taken through routing unchanged, since the checks cannot run on a
   floorplan alone: 64.07 mW and 0.251% for the partition, and 322.18 mW
   and 2.69% (VDD) and 2.96% (VSS) for the top on the base's grid, then
   1.41% and 1.44% on its own (run record of the derivative's layout,
   section 3). At sign-off in the release 1.4 run the partition read
   0.25%, and the deep top 1.41% (VDD) and 1.44% (VSS); in the release
   1.5 run, on the outlines of R6-3's fix, 0.25%, and 1.45% and 1.47%.
   Run.

7.3 DV-03 Cell names of the derivative
--------------------------------------

:Case: The locked testbench instantiates ``fxr_top``, and sign-off binds
   the partition by its module name, so a derivative with names of its
   own could not run the locked bench. Names changed after sign-off
   would hand off views that no sign-off read.
:Fix: The derivative keeps ``fxr_top`` and ``fxr_recon`` (the plan,
   section 13.10). Its design descriptions name those tops, and the deep
   top's configuration names the deep partition's own views and
   sign-off report. Its views are told apart by file name and release,
   and a chip library holds either the base or the derivative.
:Cover: ``make handoff`` writes the derivative's views under
   ``build/handoff/deep/`` as ``fxr_recon_deep.*`` and ``fxr_top_deep.*``,
   holding the cells ``fxr_recon`` and ``fxr_top``, with the stand-alone
   SDC, LEF pin and pin-order checks (integration notes, section 13). Run
   in the release 1.4 run (commit 395549b) and the release 1.5 run
   (commit 13ef65e).

7.4 DV-04 Outline of the derivative
-----------------------------------

:Case: The derivative's limits carried no die-area goal, and the limits
   cannot change later, so sign-off would accept any outline.
:Fix: The limits hold goals of at most 11,000 um2 for the partition,
   from the estimate of about 10,400 um2 at 54%, and at most 75,000 um2
   for the top, four partitions at that ceiling with the base's margins
   and channels.
:Cover: Sign-off's die-area goal read 11,507 um2 against 11,000 and
   76,982 um2 against 75,000 in the release 1.4 run, both open and
   listed in ``signoff/pending`` (R6-3). In the release 1.5 run (commit
   13ef65e) the outlines of R6-3's fix read 10,970 um2 and 73,005 um2
   at sign-off, both within their goals, and both levels end in SIGNOFF
   PASS. The own floorplan check reads 54.5% at the floorplan and
   2.55:1 for the partition's core, 1.29:1 for the top, macros flush
   with the partition's north core edge and 10.26 um channels between
   the top's partitions, and passes at both levels. Run.

7.5 R6-1 Top grid over the deep partitions
------------------------------------------

:Case: Sign-off charges a partition's whole current at its pins on the
   centre column (run record of the top power grid, section 4). The
   base partition's 49.2 mA gave 10.4 mV there, 1.49% of the typical
   corner's 0.70 V, while the top's own cells read at most 3.3 mV. The
   top's power grid script has no setting for the derivative, so the
   deep top gets the base's M7 at 2.7 um and M8 at 5 um over its
   partitions. A deep partition draws about 64 mW, 91 mA, 1.86 times
   the base's current. Scaled whole, the 10.4 mV becomes 19.3 mV
   (2.8%). Scaling only the 7.1 mV above the top's own cells gives
   16.5 mV (2.4%). Either is over the 1.6% share, yet the plan, section
   13.7, says that the mesh is sized for 64 mW a partition. The
   placement stage's drop analysis of the top also charges each
   partition 8 mW, the base's four macros at 2 mW, where the deep
   partition's eight macros alone take 57.5 mW at sign-off.
:Fix: The deep top's configuration gives the top's grid script M7 every
   1.8 um over each partition with a VSS and VDD pair on either side of
   its centre column, M8 at its widest (2.0 um every 6 um), and two 2.0 um
   M9 straps of each net under every bump pad. The placement stage charges
   each partition PARTITION_POWER, as the finish stage does. The trials
   and their figures are in the run record of the derivative's layout.
:Cover: ``signoff run --only power,ir`` on each trial: 2.69% and 2.96% on the
   base's grid, 1.41% and 1.44% on the chosen one. The full sign-off of
   the deep top in the release 1.4 run read 1.41% (VDD) and 1.44% (VSS),
   and in the release 1.5 run 1.45% and 1.47%. Run.

7.6 R6-2 Sign-off, checks and hand-off of the derivative
--------------------------------------------------------

:Case: ``make signoff`` builds ``layout`` and ``eco`` and runs
   ``fxr_recon``, ``fxr_top`` and their ECO configurations. Neither
   ``layout-deep`` nor the two derivative configurations are in it or in
   ``make release``. The own checks read ``build/fxr_recon``
   and ``build/fxr_top``, and the targets script names those two levels
   and their spare-group counts (17 and 56). The derivative's flat
   insertion delay and skew, SLVT share, 54% utilization, channels,
   spare distance, scan shift and four-state reset are therefore never
   measured, though section 13 holds it to every target of the base.
   ``make handoff`` builds the base and ECO revisions alone. CI runs the
   bench, the early run and the floorplan check on the base levels
   alone, while the requirements ask for the early run on every level.
   Section 13 does not say how the derivative is signed off.
:Fix: ``make signoff`` builds ``layout-deep`` and runs the six
   configurations, the three partitions side by side and then the three
   tops, and ``make checks-deep`` runs flat timing, targets, four-state,
   scan shift and the floorplan check on the derivative's build.
   ``make release`` takes the six, and ``make handoff`` writes the
   derivative's views. CI does not run the derivative, to stay within its
   20 minutes.
:Cover: The release 1.4 and 1.5 runs: each ``make signoff`` from a clean
   checkout gave a verdict for all six configurations and ran the own
   checks of all three revisions. In the release 1.5 run the
   derivative's own checks fail on flat timing (-14.1 ps at SS, run
   record of the derivative's layout, section 6). Run.

7.7 R6-3 Open die-area goals
----------------------------

:Case: Section 13.11 lists the partition's 11,507 um2 against 11,000
   and the top's 76,982 um2 against 75,000 as open, but the pending
   file has no row for ``fxr_recon_deep`` or ``fxr_top_deep``, so both
   sign-offs would end in SIGNOFF FAIL, not OPEN. Section 13.6 also
   declines every attempt to meet the partition's goal, where the
   requirements keep a target open only after three well-founded
   attempts. No outline within the own check's 54% +/- 1% meets the
   goal, since 55% still gives a die of about 11,306 um2. A die within
   11,000 um2 at 54% (a core of 159.948 x 62.64 um) holds 3,163 um2 of
   standard cells beside the eight macros, 265 um2 (7.7%) below the
   3,427.7 um2 that synthesis gave.
:Fix: The pending file has a row for each goal with its figure and cause.
   No attempt was made to meet them: the goals come from the estimate, and
   meeting 11,000 um2 at the measured size takes 56.6% at the floorplan
   against the requirements' 54%, or a design cut by 265 um2. The limits
   are taken as misstating the requirements there, so the three
   attempts that the requirements ask of a missed target were not made.
   After release 1.4 that reading was found wrong: the requirements
   set 54% over the core and leave the die's margin free. The deep
   partition now keeps 0.54 um of margin on its north and south edges,
   with its core's north edge on a whole 2.16 um step (the plan, section
   13.6), which gives a die of 10,970 um2 at 54.5%, and the deep top
   73,005 um2 with 10.26 um channels between the partitions (section
   13.9). Three other outlines were tried first (run record of the
   derivative's layout, section 5). Both pending rows are removed.
:Cover: Sign-off of the deep partition in the release 1.4 run ended in
   SIGNOFF OPEN on the die-area goal alone. In the release 1.5 run the
   deep partition's sign-off ends in SIGNOFF PASS (28 passed) and the
   deep top's in SIGNOFF PASS (29 passed). Run.

7.8 R6-4 Run figures without a record
-------------------------------------

:Case: The runs folder holds no record of the derivative, and the run
   table has no row for ``fxr_recon_deep`` or ``fxr_top_deep``. Section
   13 quotes the bench check's buffer run (13.2), the synthesized
   timing of 681 ps and -133 ps and a routed partition that met setup
   at SS (13.4), a first route with 809 violations (13.6) and a
   byte-for-byte rebuild of the base levels (13.1), none of which can
   be checked from the repository. Section 13.7 said that the
   first-floorplan drop figures are in the derivative's run record,
   which does not exist.
:Fix: Section 13.7 first cited a run record of the derivative that did
   not exist. The run records of the derivative's layout and of its
   bursts now hold the synthesis, the floorplan, the first route with and
   without the M5 keep-out, the comparison of the rebuilt base and the
   bench check with its twelve verdicts, and section 13 names them.
:Cover: The run records of the derivative's layout and of its bursts. The
   run table has rows for the layout runs, the deep top's grid and
   hold-margin trials and the release run, and none for the burst runs.
   Written.

7.9 R6-5 Block standard-cell power
----------------------------------

:Case: Both derivative configurations record the standard-cell power
   "for the block's goal of at most 28.5 mW", which, they say, make
   checks holds. The own checks read the base levels alone (R6-2). The
   plan's own budget, about 6.5 mW of cells a partition and the top's
   8.48 mW, gives about 34.5 mW for the block, 6 mW over the goal, which
   the base already misses at 30.68 mW (listed as pending). Section
   13.11 did not list it.
:Fix: Section 13.11 lists the goal as open with the figure of the targets
   check, and the goal has its own pending row. The targets check of
   ``make checks-deep`` (R6-2) measures it, so the two configurations'
   comment now holds.
:Cover: The targets check of ``make checks-deep`` in the release 1.4
   run reads 34.89 mW (4 x 6.62 + 8.40 mW) against 28.5 mW, open under
   its own pending row. Run.

7.10 R6-6 Base power figures
----------------------------

:Case: Section 13.7 took 34.4 mW from the run record of the partition
   power grid and 5.55 mW from release 1.2, which give 7.21 mW a
   macro, and then wrote 8 x 7.2 mW = 57.5 mW (57.6 mW). The release 1.3
   sign-off records 34.29 mW for the partition and 203.19 mW for the
   top, where the plan's first table gave 34.4 and 204.2 mW.
:Fix: The text was corrected to 34.3 and 203.2 mW from the release 1.3
   sign-off, 7.19 mW a macro and 57.5 mW for eight.
:Cover: The power figures recorded by the release 1.3 sign-off. The
   derivative's own figures come from its sign-off in the release 1.4
   run: 64.07 mW a partition and 322.23 mW for the deep top
   (integration notes, section 13.4). Run.

7.11 R6-7 Macro clock pins
--------------------------

:Case: Each ``fakeregfile_128x64`` has a write and a read clock pin,
   both tied to ``clk`` in ``fxr_sram_2p``, and section 8.3 counts two
   clock pins a macro. Four more macros bring eight more clock pins into
   the partition's tree, 16 in all, where section 13.8 said four.
:Fix: The text was corrected.
:Cover: Flat timing of ``make checks-deep`` times all 40 macros with their 80
   clock pins. Run.

7.12 R6-8 Pause drain at the reset spacing
------------------------------------------

:Case: At n = 1023 and k = 1, R = 20461 / 1024 = 19.981, so the drain
   is (5/3 - 1/256) / R = 0.0832 blocks a cycle, not 0.084. The 58
   cycles beside it follow from 0.0832 (4.81 / 0.0832 = 57.8).
:Fix: The text was corrected.
:Cover: Arithmetic alone. The locked testbench and the long partition
   bench pause at the test spacing only, so no run measures this row.

7.13 R6-9 Core for the partition's goal
---------------------------------------

:Case: A core of 159.96 x 62.64 um with 2.16 um margins gives a die of
   164.28 x 66.96 um, 11,000.2 um2, over the goal, and 159.96 um is
   2,962.2 sites of 0.054 um where the floorplan script snaps the width
   to whole sites. The widest core on the site grid within the goal is
   2,962 sites, 159.948 um, for a die of 10,999.4 um2 at 56.6%.
:Fix: The text was corrected.
:Cover: Arithmetic against the partition's floorplan script, which
   snaps the core width to whole sites.

7.14 R6-10 Synthesized counts with and without macros
-----------------------------------------------------

:Case: Section 6 gives the base partition 14,484 synthesized cells,
   sign-off's count without the four macros. Section 13 gave 14,488 and
   20,436, which count four and eight macros, and then 20,428 cells at
   the floorplan, the same netlist without its macros, which reads as
   eight cells lost.
:Fix: The text was corrected. Section 13's table and section 13.5 say
   that the synthesized counts include the macros and that 20,428 are
   standard cells.
:Cover: The deep partition's sign-off figures give 20,428 synthesized cells
   without the macros. Run.