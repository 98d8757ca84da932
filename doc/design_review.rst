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
plans, and the design's own hazards. Findings DR-01 to DR-11 come from the first review, and
R2-1 to R2-4 from a second review of the revised plan. R3-1 to R3-4 come
from a review of the changed clock plan of release 1.1 (section 4),
and R4-1 to R4-11 from a review of the spare cells of release 1.2
(section 5). Each fix below is
in the plan or in the interface specification. Nothing was run at that
point. The cover column gives each test or run and its result on the
commits of the first sign-off and the runs after it.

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
     - read-side registers in the base RTL, STATUS.MF_NEXT checked by the
       long bench's buffer run (pass); the functional change and its
       bench are not built yet (open)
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
