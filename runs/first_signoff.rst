.. ----------------------------------------------------------------------
.. first_signoff.rst    First whole sign-off of both levels
.. ----------------------------------------------------------------------

=============================
First sign-off of both levels
=============================

1 Runs
======

The partition and then the top were run whole with ``make signoff-fxr_recon``
and ``make signoff-fxr_top``, on the layouts of commit cf9d082, with the
testbench as it stood in the working tree at the time. The top ran alone
on the machine with four jobs. The time and peak memory of each run are
listed below.

=========== =========== ============= ======================================
Level       Wall time   Peak memory   Verdict
=========== =========== ============= ======================================
fxr_recon   8 min 0 s   3.8 GB        FAIL: mutants, record
fxr_top     28 min 16 s 7.0 GB        FAIL: design, bench, coverage,
                                      mutants, gatesim, ir, levels, record
=========== =========== ============= ======================================

The top's run came to 7.0 GB at about 101,000 cells in all, far below
the machine's memory, so DRC ran inside the same run.

2 Partition
===========

Every timing, layout and deck check passed. The main lines of the
report are these::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=reset_core of fxr_tb does
         not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for fxr_recon

The figures of the run are setup slack +76.8 ps, hold slack +7.9 ps,
34.5 mW from the workload's activity, 17,959 placed cells in 2,811 um2
at 59.0% utilization, and 93.7% of lines and 92.7% of branches
covered. The mutant error came from the testbench's reset run, which
was being extended while the run went on; it is a bench fault, not a
mutant result.

3 Top
=====

Timing, placement, routing, crossings, DRC and LVS passed. The main
lines of the report are these::

   PASS  slack        48 of 48 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  design       fail macros: 1 macros of the RTL are missing from
                      "macros": fxr_recon
   FAIL  bench        fail run/test=reset_core: BENCH FAIL
   FAIL  ir           fail drop/VDD: 5.5376 % (at most 1.6), 38.8 mV at
                      u_recon_3 (83.43, 241.197)
                      fail drop/VSS: 5.2191 % (at most 1.6), 36.5 mV at
                      u_recon_0 (83.43, 39.933)
   FAIL  levels       fail fxr_recon: build/signoff/fxr_recon/report.json
                      says FAIL

The design failure was a missing entry in the design description, now
added. The bench, coverage, mutant and gate-simulation failures all
come from the reset run that was being changed. The top's power is
204.2 mW, of which 195.4 mW is the eight SRAMs at 2 mW each and the four
partitions at 34.5 mW each.

The static drop is the one layout failure. The lowest node of each
partition lies at its centre on M1, 0.661 to 0.668 V, where the
analysis charges that partition's whole power. The top's own cells
also exceed the 1.6% share, at worst 2.8% beside the deskew SRAMs in
the east column. The record of the top's power grid follows up.

4 Second partition run
======================

After the bench's reset runs were settled (commit 4c75b8d), the partition
was run whole again with ``--record``. It gave SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels and faults do not apply.
Mutants passed both bars, and the figures went into
``runs/signoff.csv``. The top was then run whole again with ``--record`` on the grid of the
record of its power grid, alone on the machine with eight jobs, in
20 min 0 s at 7.5 GB peak. It gave SIGNOFF OPEN: 28 checks passed
(setup slack +169.2 ps, hold slack +8.4 ps, static drop within its
share, DRC, LVS, gate simulation, levels), and the only open item is
the mutant score::

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN fxr_top (not signed off): 28 passed; open: mutants

5 Not checked here
==================

Flat timing across both levels and the other own checks ran separately
(``make checks``). The top's DRC ran on 118 of its 588 windows, as the
command samples large dies.
