.. ----------------------------------------------------------------------
.. top_first_placement.rst    Partition port budgets from the placed top
.. ----------------------------------------------------------------------

=========================================
Run record: port budgets from the top
=========================================

1 Run
=====

The partition was synthesized and placed from the RTL as it stood before
commit efa1cb3, and its abstract (LEF and SS, FF Liberty views) carried
into a synthesis and placement of the top. Both levels met their
placement target at the slow corner with ideal clocks. The run then
timed every partition pin of the placed top against the partition's
first budgets, which had assumed 0.5 ps/um of buffered wire.

2 Findings
==========

The arrivals and required times at the farthest copy (``u_recon_3``,
about 250 um from the ring stop and the south ports) are listed below.
Buffered wire cost about 1.1 ps/um, twice the estimate.

============= ============== ========== ============== ===============
Port          First budget   Measured   New budget     Path at the top
============= ============== ========== ============== ===============
dmp_* in      470            461        470            input buffer, 16 um
out_* out     400            30         400            deskew registers at the pins
reg_* in      250            337        400            ring stop register, 7 buffers
reg_* out     300            408        450            7 buffers, response mux
rst_n in      100            107        150            retiming flop
scan_* in     600            739        800            south port, buffer tree
scan_out out  700            835        850            buffers to the south port
============= ============== ========== ============== ===============

Times are in ps from the mean clock arrival. A measured figure over the
first budget means the partition had been given more time than the top
leaves it. Lines from the report of ``reg_addr[1]`` at ``u_recon_3``::

   65.7   65.7 v u_ring_stop.u_ring_core.bus_addr[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
   42.7  336.4 ^ rebuffer6895/Y (BUFx2_ASAP7_75t_L)
    0.6  337.0 ^ u_recon_3/reg_addr[1] (fxr_recon)

3 Fix
=====

The partition budgets were raised to the last column, with the
derivation kept beside them in the partition constraints. The same run
showed that the top's asynchronous resets had no input delay, which
check_setup reports in both modes; they now have a zero input delay on
their own clock under the existing bound of 1000 ps.

4 Not checked
=============

Clocks were ideal, so the clock tree's insertion and skew are not in
these figures. Hold was not repaired. The partition's SS view is the
only one read by the top at placement.
