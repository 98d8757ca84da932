.. ----------------------------------------------------------------------
.. reference_compare.rst    Current partition against the reference RTL
.. ----------------------------------------------------------------------

===========================================
Run record: reference comparison
===========================================

1 Design
========

The reference is the partition RTL of commit 338c2ef, copied to
``ref/rtl/`` by ``scripts/make_reference.sh`` with every module and the
package renamed to ``ref_`` (``ref_fxr_recon``, ``ref_fxr_pkg``). The
SRAM wrapper ``fxr_sram_2p``, the kit's SRAM and the kit's clock gate
keep their names and are shared with the current RTL. The copy is 27
files, and it lints with no warning at Verilator's default warnings
together with the whole of ``rtl/`` (``make reference``, 4 s).

The one-cycle update (slot, overhead count, read pointer and mask
select in ``fxr_position`` and ``fxr_mask_select``) has not been
restructured so far, because placed and routed timing met with the
plain version. The routed partition of run record partition_clock_tree
met setup by 76.8 ps at the slow corner and hold by 7.9 ps at the fast
corner. ``rtl/`` is unchanged since 338c2ef, so the comparison today
holds the current RTL to its own first version. That version is the
first complete RTL (efa1cb3) with the one later fix of ``git log rtl/``,
which lies outside the one-cycle update:

- 338c2ef, "Clamp the latency trim and clear the demux blocks in
  reset". The trim and the integral of the phase generator's latency
  loop are held within 2^-8 emits a cycle (``fxr_phase``, ``fxr_pkg``,
  where the integral limit was 2^-7), and the top's demux block
  registers clear in a core reset (``fxr_align``, top only).

``fxr_position.sv`` and ``fxr_mask_select.sv`` have not changed since
efa1cb3.

2 Testbench
===========

``tests/fxr_compare_tb.sv`` places ``fxr_recon`` and ``ref_fxr_recon``
side by side on one set of inputs and compares ``out_block``,
``out_count``, ``out_mf_start``, ``out_locked``, ``reg_ack``,
``reg_rdata`` and ``scan_out`` at every falling edge, from the first
cycle on. The stimulus is the reference model's crunched stream at the
nominal rate with n = 1, a rate word every 1,024 cycles (the feed's
ODUflex frame), a random register read in about half the cycles with
noise on the idle address and data, and the stages listed below.

============================= ==================================================
Stage                         Content
============================= ==================================================
start                         reset of 29 cycles with requests, read of ID in the
                              first cycle after it
18 slots                      masks 0x0000A and 0x5500A, lock, a sweep that reads
                              and writes every register and unlisted addresses
resizes                       14, 10 and 18 slots: idle copy written, stream
                              calendar switched, select written as the switched
                              overhead block leaves
adjacent slots                select write at a random cycle to a mask with two
                              adjacent slots swapped, and back
jitter                        paced jitter, counts of 3, INJECT_PARITY, RECENTRE,
                              both in one write
burst, pause                  1,000 cycles of two blocks and 250 cycles of none,
                              past the buffer limits
reset in traffic              29 cycles with the stream running, read of ID after
one slot                      masks 0xFFFFE and 0x0FFFE, sweep, resize to 5 slots,
                              adjacent slots, resize to 20 slots (recentres)
two rounds                    SPACING 2, for the round count
============================= ==================================================

The run passes only with no mismatch, at least 40,000 cycles in traffic
and at least 40,000 cycles with ``out_locked`` at 1. It stops after
1,000 cycles with a mismatch.

3 Result
========

``make compare`` builds the testbench in Verilator and runs four seeds.
The results are listed below (14 s in all, from a clean build folder,
with each run under 0.8 s).

==== =========== =========== ======== ================= ==========
Seed Compared    In traffic  Locked   Register requests Mismatches
==== =========== =========== ======== ================= ==========
1    119,961     119,848     78,760   60,092            0
2    119,961     119,848     81,341   60,404            0
3    119,960     119,847     81,375   60,148            0
4    119,962     119,849     81,384   60,045            0
==== =========== =========== ======== ================= ==========

Every run ends::

   compare: 0 cycles with a mismatch
   BENCH PASS

The first run of the testbench under the four-state simulator, by hand,
stalled after the reset in traffic. The stream had kept running while
the registers were still at their reset values, the overhead locator had
taken an overhead block at the reset spacing, and it then awaited the
next one 20,460 blocks later, which at one slot takes over 100,000
cycles. The stream now pauses from the end of the reset until SPACING
and the masks are written again. The two simulators also differed by a
cycle here and there, from processes at the same falling edge and from
the clock's first edge out of an unknown value. The reset now moves just
after the falling edge, the wait for a switched calendar reads at the
rising edge, and the clock is a two-state signal. Seed 1 then gave the same log under both simulators,
line for line. The four-state runs of seed 1 are listed below.

=================== ================ ================
Figure              first run        after the fix
=================== ================ ================
cycles compared     161,902          119,961
cycles locked       64,905           78,760
mismatches          0                0
workload faults     3 (no lock)      0
result              BENCH FAIL       BENCH PASS
=================== ================ ================

4 Failing cases
===============

``make compare-cases`` builds a reference from a scratch copy of
338c2ef with one change (``tests/cases/compare/``) and expects the
testbench to fail. Each case failed, as listed below (76 s for all,
the synthesis for the equivalence case included).

============================== ================================================ ===============
Case                           Change                                           First mismatch
============================== ================================================ ===============
fxr_position.slot_advance      two lanes from an overhead position skip slot 1  cycle 6,714
fxr_position.lane_mask         lane 1 beside an overhead position reads the     cycle 6,713
                               mask bit of slot 1
fxr_mask_select.late_select    the active select takes a write one cycle late   cycle 17,232
============================== ================================================ ===============

Each log ends in ``BENCH FAIL``, for example::

   MISMATCH  cycle 6714  out_block  current 40081d2180000fc0e3c78f1e3c78f1e1e  reference 8f1e3c78f1e3c78790020748600003f03
   compare: 1000 cycles with a mismatch, the first at cycle 6714

5 Equivalence
=============

``make compare-equivalence`` synthesizes the current partition with the
flow's synthesis script (14,488 cells, 4,001 registers) and proves it
equal to the reference RTL. The proofs are listed below.

================================ ================================== ============== ========
Golden                           Candidate                          Verdict        Time
================================ ================================== ============== ========
reference RTL                    current synthesized netlist        equivalent     8 s
reference RTL                    placed partition netlist, by hand  equivalent     7 s
changed copy, late_select        current synthesized netlist        not equivalent 24 s
changed copy, slot_advance       current synthesized netlist        undecided      27 min
reference RTL, registers paired  current synthesized netlist        undecided      30 s
================================ ================================== ============== ========

The proof starts from two cycles of ``rst_n`` at 0 with ``scan_en`` held
at 0, as the CI equivalence job does. Registers are matched by name, and
both sides hold 4,051 storage elements under common names. 908 points
were compared (174 output bits, 584 SRAM pins and 150 register words).
The placed netlist was the one that the partition's placement wrote at
the time of this run, with the scan outputs taken off the reference.

A job that pairs the registers one to one, with no reset, ended
undecided at the buffer's read addresses. The current RTL against its
own netlist ended the same way, so the comparison job uses the reset.

``make compare-cases`` also holds the late_select case to the proof,
which must find a difference. The slot_advance case differs only after
lock, thousands of cycles from reset, and the proof ended undecided
after 27 minutes, when its time budget ran out. Such a change is caught by the testbench, not by
the proof.

6 Not checked
=============

- At n = 1 every overhead period has one calendar round, so the round
  count is exercised only by the last stage (SPACING 2, 5,000 cycles
  locked). The standard spacing of 1023 was not run here.
- The register sweep compares the two partitions and not the values
  that the interface specification gives.
- Scan shift is not compared: ``scan_en`` and ``scan_in`` are held at 0.
- Verilator is two-state, so unknown values are not compared in
  ``make compare``. The four-state run was made once by hand and is not
  a make target.
- ``make reference`` checks ``ref/rtl/`` against the committed copy, so
  it fails until the generated copy is committed.
- A restructured update whose registers no longer correspond to the
  reference's may leave the proof undecided. The testbench remains the
  check there.
