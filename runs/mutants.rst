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
