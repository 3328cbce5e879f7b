.. ===========================================================================
.. flow_run11.rst  Run 11: hold at its cause, m_ref_rvalid, frozen outline
.. ===========================================================================

==========================================================
Run 11: Hold at Its Cause, Late R Valid and Frozen Outline
==========================================================

Run 11 takes the flow of commit f1677b0 from synthesis to global route on
an empty build folder (``make grt NUM_CORES=8``), where it stopped. A
second make run on the same build folder, ``make finish NUM_CORES=8``, ran
its detailed route and finishing stage, whose stage keys matched the
committed files, and the ECO of commit 33f0d6a and the whole sign-off
followed. It carries five changes against run 10, each from a report of
run 10:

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

Detailed route and extraction
=============================

The detailed route ended with no violation after seven iterations, in 127
minutes of routing (136 minutes for the stage) at a peak of 28.9 GB, against
189 minutes and 30.8 GB in run 10. The table gives the router's count after
each iteration.

=========  ==========  ==========  ==========
Iteration  Run 10      Run 11      Run 11 time
=========  ==========  ==========  ==========
0          25,070      22,281      38 min
1          4,119       2,950       44 min
2          n/a         2,092       27 min
3          n/a         51          14 min
4 to 6     150, 18, 0  1, 1, 0     5 min
=========  ==========  ==========  ==========

Iterations 0 to 2 still take 109 of the 127 minutes. The finishing stage
(252 s) extracted the routed block, which read setup +9.3 ps at SS and hold
-21.7 ps at SS, -9.9 ps at TT and -7.4 ps at FF. The worst hold endpoint at
SS and TT is the scan-in pin of ``u_regs.desc_pay_base_q[7]``. The flow
repairs hold at FF alone, and sign-off reads it at every corner.

ECO
===

Two changes to the ECO came from run 10 and from this extraction:

* Port groups are aligned at their branch root first. In run 10 the W ring
  registers under ``port_clock_branch_0`` were 32 ps early on average, and
  one BUFx2 on each of 329 registers left the incremental route at 411
  markers. One BUFx12 ahead of the branch root now delays the whole group,
  and only registers still beyond 44 ps get strings of their own
  (commit a818443).
* Hold is repaired at SS, TT and FF instead of at FF alone (commit 33f0d6a).

On run 11 the ECO made these edits:

=====================================  ==============================================
Edit                                   Result
=====================================  ==============================================
Port group ``port_clock_branch_0``     819 registers, -48.4 to -25.1 ps from the mean,
                                       then -28.2 to -4.9 ps after one BUFx12
Single early registers                 ``u_writer.word_address_q[13]`` and ``[23]``,
                                       -62.1 and -61.6 ps, three BUFx2 each
Hold buffers                           141 (130, 8, 2 and 1 endpoints in four rounds)
Vt swaps                               0
Nets rerouted                          280 (run 10: 929 with strings on every
                                       early register)
=====================================  ==============================================

After the edits the ECO's estimate read setup +9.6 ps and hold +5.7 ps over
the three corners, with port registers from -39.6 to +39.9 ps of the mean.
The incremental route converged: 282, 26, 16 and 0 violations after its
four iterations, 30 minutes of routing. The ECO took 2,914 s at a peak of
34.0 GB, and its finishing stage 4.4 minutes. The extracted ECO block read
setup +9.7 ps at SS and hold +22.6, +15.7 and +8.4 ps at SS, TT and FF,
with 70,041 cells and 55.2% utilization.

Sign-off
========

``signoff run signoff/fbc.toml --record --out build/signoff_run11`` on the
ECO's database and GDS read SIGNOFF FAIL with 27 checks passed. The two
failed checks, clocks and record, failed only on their pending rows, which
named run 10's port skew and the first record of ``die_aspect``: nothing
failed under them any more. The rows were removed and the run's figures
were written to runs/signoff.csv. The table gives the main figures.

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
Setup, func, SS                        +9.7 ps, TNS 0 (``u_packer.pk_valid`` to
                                       ``u_writer.word_address_q[26]``)
Hold, func, SS / TT / FF               +17.8 / +14.4 / +3.1 ps
Hold, shift, SS / TT / FF              +15.8 / +12.4 / +1.1 ps (``s_axis_tdata[88]``
                                       into ``u_tile_former.skid_q[362]``)
Port register skew, core_clk           39.8 ps at SS, 38.4 ps at TT, 37.4 ps at FF
                                       (``u_tile_former.row_data[115]``), 0 of 2,016
                                       over 45.45 ps
Clock pin slew, TT                     46.0 ps
Clock latency at port registers        583.8 ps SS, 433.5 ps TT, 349.8 ps FF (core_clk),
                                       89.1, 66.2 and 53.5 ps (pclk)
Routing, LVS                           0 opens, 0 shorts, 0 rule violations
DRC                                    0 beyond the 17 rules that stock blocks break
                                       (40,945 markers there), 79 of 392 windows
Static IR drop                         1.49% VDD (10.5 mV), 1.29% VSS (9.0 mV)
Power, TT, workload                    71.0 mW (macros 51.5 mW)
Mutants                                29 of 30 (1 proved equivalent), 19 of 20
                                       (1 proved equivalent)
Coverage                               98.6% lines, 97.8% branches
Cells, utilization, SLVT               70,041 placed, 55.2%, 2.4%
=====================================  ==============================================

The release run, ``signoff run signoff/fbc.toml --release --out
build/signoff_release11`` on the same database, read SIGNOFF PASS with 29
checks passed, the record check among them (21 of 21 figures within 2% of
runs/signoff.csv), in 1,647 s:

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the ECO's database: the floorplan and
scan check, the scan shift simulation of all 16 chains, the four-state
reset simulation, the strip read depth, the Vt mix and the link of the
hand-off views at SS, TT and FF (70,055 instances, 950 ports).

Run time
========

The table gives the time of each stage on 8 threads.

=====================================  ==========  ==========
Stage                                  Time        Peak memory
=====================================  ==========  ==========
synthesis to global route              69 min      3.2 GB
detailed route                         136 min     28.9 GB
finishing                              4 min       3.9 GB
ECO, with its incremental route        49 min      34.0 GB
ECO finishing                          4 min       n/a
views and power (side by side)         9 min       2.6 GB
sign-off                               26 min      n/a
project's checks                       6 min       n/a
total                                  about 5 h
=====================================  ==========  ==========

The total is about 30 minutes over the 4.5 hours that the closure work
aims at. The stages ran in two make runs, ``make grt`` and then ``make
finish`` with the ECO and the sign-off, so no single ``make signoff`` was
timed from end to end.

Not checked
===========

The global route's repeatability was not tested again, so a rebuild may
not give the same netlist after the global route stage. The hold margins
still come from the gap on run 10's routed block, and run 11's extraction
read hold 21.7 ps short at SS on a scan-in hop, which the ECO mended. The
detailed route's first three iterations were not analysed further.
