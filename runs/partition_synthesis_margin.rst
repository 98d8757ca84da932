.. ----------------------------------------------------------------------
.. partition_synthesis_margin.rst    Setup margin kept by synthesis
.. ----------------------------------------------------------------------

=========================================
Run record: synthesis setup margin
=========================================

1 Cause
=======

With the revised partition budgets the placed partition missed by 5 ps.
Synthesis had reported the clock met with 5 ps to spare, and had built
the sigma-delta accumulator add (``u_phase.accumulator``, 24 bits) as a
ripple of full adders to save area. Placement added a few ps of wire on
that chain, and repair did not restructure it::

   70.50   70.50 v u_phase.increment[0]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
   45.77  170.61 ^ _25230_/CON (FAx1_ASAP7_75t_L)
   ...
   34.64 1010.64 ^ _25299_/Y (AO33x2_ASAP7_75t_L)
                 -4.98   slack (VIOLATED)

2 Fix
=====

A late cell derate of 1.10 in synthesis (5% over the layout's) moved the
miss to the multiplier's partial sum (``u_phase.u_multiplier.sum_low``),
again a ripple of full adders. Synthesis now keeps 40 ps more setup
uncertainty than the constraints (72 ps), which closed both. The three
placements are compared below.

============================ ======== ======== ======== ======== ========
Synthesis setting            WNS ps   TNS ps   Cells    Area um2 SLVT %
============================ ======== ======== ======== ======== ========
as the constraints           -5.0     -9.8     15626    2619.5   6.8
late derate 1.10             -5.7     -5.7     15733    2625.3   5.6
setup uncertainty 72 ps      +4.7     0.0      16315    2659.9   9.1
============================ ======== ======== ======== ======== ========

The margin costs about 4% in cells and 1.5% in cell area at placement.

3 Not checked
=============

The RTL changed between these runs (the partition was still being
written), so the table compares synthesis settings on slightly different
texts. Clocks were ideal and hold was not repaired.
