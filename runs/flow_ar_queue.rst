.. ===========================================================================
.. flow_ar_queue.rst  Run 6, whole flow with the AR queue
.. ===========================================================================

===========================================
Run 6: Whole Flow with the AR Queue
===========================================

The flow was rerun from synthesis on the fetcher with the two-entry AR
queue (``make finish``, 8 threads). Synthesis gave 65,260 cells and 11,462
flops. The floorplan came out at 51.9% utilization (52.3% with taps) on a
278.10 x 139.05 um die.

=============  =========  =========  =========  =======  ==============
Stage          WNS (ps)   TNS (ps)   Hold (ps)  Cells    Wall time
=============  =========  =========  =========  =======  ==============
placement      0.0        0.0        -7.8       64,385   9 min with
                                                         synthesis
clock tree     -0.0       -0.0       +6.0       75,899   7 min
global route   +0.1       0.0        -2.0       76,076   8 min
=============  =========  =========  =========  =======  ==============

After the clock tree the core_clk arrivals spread over 80.9 ps at SS, the
port registers lie 27.3 ps before to 16.8 ps after the mean arrival and the
SRAM clock pins 42.6 ps before to 6.0 ps after it, and the clock-pin slew is
45.8 ps at SS. The arready paths no longer lead the report: the worst setup
endpoints after the tree are ``m_out_wready`` paths and decoder registers at
0.0 to 0.1 ps. The clock tree, its delay buffers and the repair after it added about
11,500 cells. How they split between tree, setup and hold buffers was not
counted.

Global routing reported no congested gcell. The congestion map shows the
highest use over the macro tiers, where M5 to M7 cross them, and in the
south centre, where the packer's and decoder's funnels sit.

Detailed routing converged in 65 minutes (24,798 violations after the
first pass, 3,416 after the second, 2,483 after the third, then none), in
29 GB. The finish stage extracted parasitics and timed the routed block at
each corner:

=======  =========  =========  =========  =========
Corner   Setup WNS  Setup TNS  Hold WNS   Hold TNS
         (ps)       (ps)       (ps)       (ps)
=======  =========  =========  =========  =========
SS       -23.7      -605.9     +3.5       0.0
TT       +81.5      0.0        +1.5       0.0
FF       +131.7     0.0        -8.0       -149.0
=======  =========  =========  =========  =========

Extraction cost about 24 ps of setup at SS against the global-route
estimate, and the FF hold misses appeared once the real wire delays were in.
The routed block has no slew, capacitance or fanout violation, 55.4%
utilization with the repair buffers, 1.9% SLVT cells and a clock-pin slew
of 43.8 ps at TT. The remaining misses are for the scripted ECO stage on the
routed database (``make eco``), which was not run on this database,
because the whole sign-off run beside it held the machine's memory.
