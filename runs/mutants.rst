.. ----------------------------------------------------------------------
.. mutants.rst    Mutant scores of the base testbench
.. ----------------------------------------------------------------------

==========================
Mutants of the base bench
==========================

1 Runs
======

The sign-off command's lock, design, bench, coverage and mutant checks
were run on both levels with the testbench of commit 0af995a (twelve
runs, among them the spacing run and the stricter ring, reset and rate
checks). Both levels passed all five checks. The scores are listed
below against the bars of the limits.

=========== ================ ================ ========== ===========
Level       Mutants, all     Mutants, control Lines      Branches
=========== ================ ================ ========== ===========
fxr_top     27 of 30 (26)    17 of 20 (14)    99.63%     98.98%
fxr_recon   28 of 30 (26)    17 of 20 (14)    99.39%     98.94%
=========== ================ ================ ========== ===========

Before this round the top caught 25 of 30 (run record of the first
sign-off), under its bar, and was listed as open.

2 Survivors
===========

No survivor below was proved equivalent. Each stands on the reasoning
given, which is why it is listed here.

=============================================== =========================================
Survivor                                        Reason it is not seen
=============================================== =========================================
top: an SRAM read enable stuck at 1             the extra reads are never taken, so no
                                                port or register changes; the bench may
                                                not look inside the design
top: a multiplier operand bit inverted          the increment moves by about 1e-6 blocks
                                                a cycle, which the trim absorbs
top: divider ratio bit 3 stuck at 1             the increment moves by about 2e-4 blocks
                                                a cycle, which the trim absorbs
top: divider busy stuck at 1                    the working registers are loaded again at
                                                every restart, so the result is the same
top: alignment all-flags term stuck at 1        the first read after capture carries all
                                                four multiframe starts in every reachable
                                                state
top: realign term of enter_read stuck at 1      seen in SKEW only when a realign lands in
                                                the cycle in which capture completes,
                                                which a ring access cannot time
partition: sideband row gate enable stuck at 1  rewrites a row with its own data
partition: underrun stuck at 0                  the low fill limit breaches first
partition: recorded_age reset bit stuck at 1    the minimum age is never the binding
                                                condition
partition: integral frozen while running        the proportional term alone holds the
                                                latency within 2 positions
partition: MISPLACE counter gate always on      costs power only
=============================================== =========================================

3 Not checked
=============

The bench's own failing cases (tests/cases/bench/run_cases.sh, nine
expectations flipped one at a time, each refused) take about 30 minutes
and are not part of CI. The latency saturation arm of the phase
generator and the ERROR answer for a target that never acknowledges are
not reached by any run.

4 Deep-buffer derivative
========================

The same five checks were run on the derivative's two configurations,
``signoff run signoff/fxr_recon_deep.toml --only
lock,design,bench,coverage,mutants -j 8`` and the same for
``signoff/fxr_top_deep.toml``, on the sources of d66c49e with the locked
testbench. Both passed all five checks with the exclusions of the base
and none of their own. The scores are listed below against the bars.

================ ================ ================ ========== ===========
Level            Mutants, all     Mutants, control Lines      Branches
================ ================ ================ ========== ===========
fxr_top_deep     27 of 30 (26)    17 of 20 (14)    99.63%     98.98%
fxr_recon_deep   28 of 30 (26)    17 of 20 (14)    99.39%     98.94%
================ ================ ================ ========== ===========

The points not reached are those of the base, in the overhead locator
(``fxr_oh_locator`` lines 271 to 279) and the phase generator's latency
saturation, and at the top also one arm of the alignment's fill test and
the ring's ERROR answer. The base top's coverage, run again on the same
sources (``--only design,coverage``), left the same five branches. None
of them depends on the depth, so no exclusion for 1,024 was needed.

The top's six survivors are the base top's six of section 2 (an SRAM
read enable stuck at 1, a multiplier operand bit, divider ratio bit 3,
divider busy, the all-flags term and the realign term). They are drawn
from the same expressions, and their reasons stand. The partition's
survivors are listed below. Three are the base partition's. The other
two fall on row groups of the sideband flops, and group 31 exists only
at 1,024. Both configurations run the locked testbench alone, which is
not changed, so each survivor is recorded here with its reason instead
of a better test. No survivor was proved equivalent.

=============================================== =========================================
Survivor                                        Reason it is not seen
=============================================== =========================================
partition: clock of the sideband gate of row    the group's flops take the write half a
group 31, side 1, inverted                      cycle early with the same data, and a
                                                row is read only cycles after its
                                                write, so only static timing would
                                                see it
partition: bank write enable stuck at 1 in the  the group also writes when no block is
gate enable of row group 15, side 0             written, at the row of the write
                                                pointer or the one after it, which
                                                holds no block still to be read and is
                                                written again before any read
partition: recorded_age reset bit stuck at 1    as in the base
partition: integral frozen while running        as in the base
partition: MISPLACE counter gate always on      as in the base
=============================================== =========================================

5 Multiframe start flag
=======================

A fault of the position predictor passed every CI step at ac15363. It
compares the slot with 16 for inequality in the two-lane arm of
``ahead_two`` (``tests/cases/mf_next/ahead_two.patch``), so STATUS.MF_NEXT
is 1 in most two-lane cycles of the last round before a multiframe
start, not only in the cycle that interface specification section 4.4
names. In the base revision the flag drives only the STATUS bit, and no
bench in CI read STATUS near a start. The partition bench
``tests/fxr_recon_long_tb.sv`` has such a read, but no target builds or
runs it.

Two benches were added for the fault and run in CI. Each runs once on
the sources and once on the fault, and the fault's run must fail. The
results at 12459ab are below. A local ``.ci/run`` in a clean clone with
an empty HOME passed at ba188cd in 19.5 minutes, against 13.4 at
e8e3f21 without these four steps.

========================= ============================= ===================================
Target                    Sources                       Fault
========================= ============================= ===================================
``mf-next-recon-bench``,  six runs, 48 starts, each     refused in all six runs, five
``mf-next-recon-case``    with its one flag at the      flagged reads a start (offsets 12,
                          specified offset, 14 s        9, 6, 4 and 3), 15 s
``mf-next-bench``,        two runs, bands of 3 cycles   refused in both runs, bands of 13
``mf-next-case``          (limit 7), 8 hits each, 70 s  and 12 cycles, 70 s
========================= ============================= ===================================

The partition bench reads STATUS in every cycle and checks the flag's
exact cycle, which sections 4.4 and 5.1 now give: a read returns the
value of the cycle after ``reg_req``, and the flag leads a start on
lane 1 of ``out_mf_start`` by three cycles and one on lane 0 by four.
Its runs cover k = 20, 14 and 1 at SPACING 1, k = 20 and 9 at SPACING
2 and k = 17 at SPACING 3, two of them recentred.

At the top the flag can only be read over the ring, whose crossing and
the deskew leave the read's phase against ``dmx_mf_start`` open by a
few cycles. The top bench therefore sweeps the read's phase over about
300 multiframes and bounds the width of the band of phases that return
the flag. It does not fix where the band lies.

On the ECO revision the flag also times the deferred switch, and
``make eco-bench`` with the fault failed ``eco_cases``, ``empty``,
``resize`` and ``restart`` (run record of the ECO bench, section 7).

These limits remain. The top bench sweeps partitions 2 and 0 only, at
k = 20 with no unavailable slot, with one seed. About a fifth of a
multiframe's phases are read by neither aimed nor filler reads, so a
stray flag far from a start could pass it, though not the partition
bench. Neither bench runs a mask or SPACING change in RUN, a breach or a
misplaced start block, and neither runs on the derivative.
