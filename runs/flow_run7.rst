.. ===========================================================================
.. flow_run7.rst  Runs 7 and 8, the frozen RTL through the flow
.. ===========================================================================

=====================================
Runs 7 and 8: Frozen RTL to GDS
=====================================

Run 7
=====

Run 7 took the frozen RTL (commit 2aa1f2f) through every stage with the
flow of commit 34f4fed, on 8 threads: ``make finish``. Three changes came
from the whole sign-off of run 6:

* The writer's W channel is a three-word ring with a registered head select
  (RTL), so ``m_out_wready`` reaches five registers instead of enabling the
  256 data registers (run 6: -30.9 ps on 238 endpoints).
* Shift mode bounds ``core_rst_n`` to its own clock's 10 ns period instead
  of 909 ps (run 6: -3.99 ns on the bypass paths to the gated ports).
* Global-route hold repair aims 20 ps beyond zero instead of 10, and the
  clock tree aligns each port group's mean to within 8 ps instead of 15.
  Run 6's extraction had read hold 6 to 8 ps worse than the global-route
  estimate, and had put the writer's gated branch 22 ps earlier against the
  mean than the placement estimate (the W register at -36.6 ps against
  -12.5 ps, measured on run 6's database with both parasitics).

=====================  ==========  ==========  ==========  =========
Stage                  Setup WNS   Setup TNS   Hold WNS    Cells
                       SS (ps)     SS (ps)     FF (ps)
=====================  ==========  ==========  ==========  =========
synthesis              n/a         n/a         n/a         64,161
placement              +0.5        0.0         -9.6        64,212
clock tree             -0.2        -0.2        +2.9        76,640
global route           +6.4        0.0         +10.5       84,269
route, extracted       +5.5        0.0         -3.5        84,269
=====================  ==========  ==========  ==========  =========

Floorplan: 277.56 x 138.78 um (38,520 um2), 52.0% starting utilization
(52.4% with taps), 57.8% after routing. Global route: no congested gcell.
Detailed route: 0 violations after 64 iterations at most, 75 minutes,
30.6 GB peak. The hold repair at global route reached 8,026 endpoints under
its 20 ps margin and added about 7,600 buffers (2.6% of the cell area), so
the routed block holds 84,269 cells against run 6's 76,076.

The port groups at the clock tree, after six delay buffers: the writer's
819 registers at +7.4 ps from the mean (-8.2 to +30.8), the fetcher's 549
at +1.4 ps, the tile former's 651 at -2.8 ps.

Run 8
=====

Run 8 (commit 66ade65) changed only synthesis: register arrays mapped word
by word ahead of the generic passes, so that the decoder's residual flops
keep the RTL's names (``stage_residual_q[sample][bit]``), which the whole
sign-off of runs 6 and 7 had paired wrongly (see the sign-off record of
run 7). It ran in its own build folder, beside run 7, to global route on 6
threads.

=====================  ==========  ==========  ==========  =========
Stage                  Setup WNS   Setup TNS   Hold WNS    Cells
                       SS (ps)     SS (ps)     FF (ps)
=====================  ==========  ==========  ==========  =========
synthesis              n/a         n/a         n/a         63,792
placement              +1.2        0.0         -10.5       63,840
clock tree             -0.4        -0.7        +8.0        75,948
global route           -40.9       -350.7      +10.7       83,972
=====================  ==========  ==========  ==========  =========

The names came out right: 16 words of 8 flops. The global route missed
setup by 40.9 ps on ``m_ref_rvalid`` into the 256-bit R beat register
(``u_ref_fetch.beat_data``): the setup repair had met its 25 ps margin, and
the hold repair that followed put a BUFx2 on each beat register's D pin,
behind the multiplexer that ``m_ref_rvalid`` selects, to hold the
``m_ref_rdata`` paths (input -min 0 against a capture clock that OCV puts
about 60 ps late at 650 ps of insertion). The beat register's enable is the
same structure that the W ring removed from the writer: a late input that
fans out to 256 registers. Run 7 met it by placement (+141.7 ps at TT in
sign-off, worst setup at SS elsewhere); run 8 did not. Run 8 was stopped
in detailed routing, so that run 7's ECO could have the memory.

What the runs leave for the next RTL change
===========================================

* ``m_ref_rvalid`` should select a precomputed next beat instead of
  enabling 256 registers, as ``m_out_wready`` now does; the hold buffers of
  the ``m_ref_rdata`` inputs then stay off the select path.
* The word-by-word mapping of register arrays returns with the next
  synthesis; the sign-off configuration then drops its [[retimed]] entry.
