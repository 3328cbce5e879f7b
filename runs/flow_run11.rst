.. ===========================================================================
.. flow_run11.rst  Run 11: hold at its cause, m_ref_rvalid, frozen outline
.. ===========================================================================

==========================================================
Run 11: Hold at Its Cause, Late R Valid and Frozen Outline
==========================================================

Run 11 takes the flow of commit f1677b0 from synthesis to global route on
an empty build folder (``make grt NUM_CORES=8``). It carries five changes
against run 10, each from a report of run 10:

* The fetcher's R skid entries take ``m_ref_rdata`` in every cycle at the
  first free entry, and only the count moves on ``m_ref_rvalid``, which now
  reaches 4 registers instead of enabling 512 data flops
  (``runs/rtl_r_skid.rst``).
* Register arrays are mapped word by word ahead of the generic passes, so
  the decoder's residual registers keep the RTL's names, and the
  ``[[retimed]]`` entry of the sign-off configuration is gone.
* The floorplan takes the frozen outline of the limits.
* Scan chains stitch the flops of each clock net together. Run 10's
  placement had 3,580 of its 11,423 scan hops between differently gated
  clock nets, run 11's has 42.
* Hold is repaired in two passes, data pins first with the scan-in pins'
  checks switched off, then the scan-in hops to their own margin, with the
  kit's delay cells HB1xp67 to HB4xp67 allowed for this repair alone. The
  margins come from the estimate gap report of run 10's routed block
  (``runs/estimate_gap.txt``): at global route, setup 30 ps, hold 17 ps on
  data pins and 10 ps on scan-in hops. The clock tree stage keeps 10 ps on
  data pins and mends scan-in hops only where they fail.

Results
=======

The table compares the stages of the two runs. Slack is at SS for setup
and FF for hold, on each stage's own estimate.

==============  ================  ================  =================
Stage           Figure            Run 10            Run 11
==============  ================  ================  =================
synthesis       cells             64,046            63,712
floorplan       utilization       52.4% with taps   52.3% with taps
placement       setup / hold      +0.8 / -10.4 ps   -1.3 / -10.1 ps
clock tree      setup / hold      -19.0 / +7.8 ps   -0.1 / +0.1 ps
clock tree      cells             76,181            68,958
clock tree      hold cells        9,550             2,414
clock tree      time              771 s             610 s
global route    setup (TNS)       -7.8 (-15.2) ps   +4.1 (0.0) ps
global route    hold              +10.0 ps          +10.0 ps
global route    congested gcells  0                 0
global route    cells             83,732            69,893
global route    hold cells        7,511             873
global route    time              6,045 s           2,062 s
==============  ================  ================  =================

Before its repair the global route read setup -40.9 ps and hold -6.6 ps
(run 10: -49.9 and -3.4 ps). The setup repair resized 1,284 cells and
inserted 31 buffers, and ended at +21.4 ps against its 30 ps margin with
14 endpoints under it. The data pins' hold pass found 450 endpoints under
17 ps and inserted 3 cells, the scan-in pass 431 under 10 ps and 431 cells,
the kit's HB4xp67 throughout. The worst setup path after the stage runs
from ``s_axis_tdata[90]`` into the tile former's row register (+4.1 ps).
The ``m_ref_rvalid`` paths are no longer among the worst.

The repair report (``make report-repair``) classes the hold cells of both
stages by the pins that they protect:

==================  ==============  ==============  ==============  ==============
Class               Run 10, tree    Run 11, tree    Run 10, global  Run 11, global
==================  ==============  ==============  ==============  ==============
scan-in hops        5,449           130             6,661           429
flop data pins      1,935           1,436           215             252
SRAM input pins     272             44              175             66
input port paths    223             5               15              2
other logic inputs  1,682           799             445             124
==================  ==============  ==============  ==============  ==============

The hold cells of the two stages fell from 17,061 to 3,287, a fifth. Most
of the fall is the scan-in hops: the stitching removed the hops between
gated branches, and the global route's 20 ps blanket margin, which had put
a buffer on hops with a median of +14.6 ps, is 10 ps for them now. The
flop data pins of the clock tree stage (median skew +26 ps) are the largest
class left. The SRAM clock pins arrive 20 to 45 ps ahead of the mean
register arrival, and the SRAM inputs then need few cells. An earlier SRAM
clock was weighed and not built: the worst SRAM input setup at global route
is +38.8 ps, and the cells it could save are the 110 above.

Not run
=======

The detailed route, extraction, ECO and sign-off of run 11 were not run in
this session. The detailed route needs about 30 GB, and the ECO of run 10
held that much at the same time. The hold margins come from the gap on run
10's routed block, measured on one netlist, not on run 11's. The global
route's repeatability was not tested again.
