.. ===========================================================================
.. flow_run18.rst  Run 18: release 1.4, issue 31's repairs laid out
.. ===========================================================================

====================================================
Run 18: Release 1.4, the Repaired RTL Laid Out
====================================================

1. Run
======

Run 18 lays out the RTL with the three repairs of release 1.3's defects
(design review, findings 45 to 47), commit 9ec3bc8, with the flow of run
17 (synthesis without its FSM pass). It is ``make eco views power
NUM_CORES=8`` on a clean checkout of commit 9ec3bc8, with the kit copied
from run 17's build folder, in 3 h 3 min. The checkout was moved to
commit 2ee90fc while the detailed route ran, before the ECO stages
started, so the ECO cleanup ran with that commit's script, which reroutes
every signal net when the ECO's route leaves markers (section 3).

Make had computed the cleanup's stage key when it started, from the
script of commit 9ec3bc8. The sign-off checkout of commit 6fb68f5 read the
key again and began to rerun the cleanup. That rerun was stopped, the keys
were taken from the committed scripts and the ECO outputs stamped after
them, since they were made by those same scripts. The stopped rerun
overwrote the cleanup's log, so section 3 gives its figures as printed
while it ran.

2. Results
==========

The table gives each stage, with slack at SS for setup and at FF for hold
on the stage's own estimate up to finishing, against run 17.

==================  ======================  ================  =====================
Stage               Figure                  Run 17            Run 18
==================  ======================  ================  =====================
synthesis           cells                   65,370            65,292
placement           setup / hold            +1.1 / -9.3 ps    +0.9 / -10.4 ps
clock tree          setup / hold            -0.7 / 0.0 ps     -0.4 / +0.2 ps
global route        setup / hold            -7.3 / +9.5 ps    -5.3 / +9.8 ps
global route        cells                   70,909            71,068
detailed route      violations              22,788 ... 0      23,341 ... 0
finishing           setup SS / hold FF      -11.7 / -3.6 ps   -29.7 / -8.6 ps
==================  ======================  ================  =====================

Global route had no overflow. The detailed route went 23,341, 2,789,
2,100, 31, 1, 1 and 0 violations in 57 min, 28.9 GB at its peak.

3. ECO Stages
=============

The timing ECO read -22.9 ps setup on the extracted block. It took out one
of the clock tree stage's delay buffers ahead of the tile former's gated
group (25.2 ps), added two delay buffers to the writer's port group and 19
to seven early port registers, and made 87 Vt swaps and 382 hold buffers,
for +3.5 ps setup and +10.0 ps hold on its estimate, with the port
registers at -26.9 to +38.7 ps from the mean.

.. code-block:: text

   Late port group u_tile_former.u_former_clock_gate.u_cell    0.4 to   36.9 ps, port_clock_delay_313633 taken out (25.2 ps)
   Port group port_clock_branch_013612                  819 registers,  -26.4 to   35.4 ps from the mean
   Hold buffers: 382
   repaired   setup WNS     3.5 ps  TNS       0.0 ps  hold WNS, all corners    10.0 ps  slew 0  cap 0
   [ERROR DRT-1231] Pin u_packer.raw_image\[74\]$_DFF_P_/D does not have access point
   Detailed route violations: 66

Its incremental route stopped once on a pin without an access point
(DRT-1231), rerouted that cell's nets and ended at 66 markers. The
cleanup then destroyed the wires of 70,305 signal nets, kept the 1,552
clock nets, and routed from the ECO's guides: 22,564, 2,088, 1,222, 21,
5, 5 and 0 violations, in 37.6 min and 25.9 GB. The same script on a copy
of run 17's ECO rerun (67 markers) had ended clean in 38.5 min
(21,815 ... 0), where the older neighbourhood reroute had stopped at 255.
The ECO setup stage read -7.3 ps setup on the rerouted block and mended it
with 9 Vt swaps, to +6.5 ps, with +0.7 ps of hold.

4. Sign-off
===========

``make signoff-block SIGNOFF_ARGS=--record`` in the checkout of commit
6fb68f5 read SIGNOFF FAIL with 26 groups passed, in 12 min. The RTL match
passed on the final netlist (7 of 7 items). Port register skew at SS and
hold at FF failed.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 148 s
           fail hold/func/FF: -0.001339 ns (at least 0), m_out_wready to u_writer.w_head_next[1]$_SDFFE_PN1P_/D; 2 of 24452 endpoints miss, by 0.001376 ns in all
           fail hold/shift/FF: -0.003339 ns (at least 0), m_out_wready to u_writer.w_head_next[1]$_SDFFE_PN1P_/D; 2 of 24452 endpoints miss, by 0.005376 ns in all
   FAIL  clocks       15 of 16 items passed, 645 s
           fail port_skew/func/SS/core_clk: 0.054595 ns (at most 0.04545), u_writer.b_head_resp_q[0]$_DFF_P_/CLK at 0.6811, mean 0.6265; 7 of 2020 port registers over

The seven late registers hang on one leaf buffer,
``clkbuf_leaf_72_port_clock_013594``, 12 ps behind the next leaf. The ECO
had read the writer's group at +35.4 ps before its route. The hold path
runs from ``m_out_wready``, whose budget counts from a reference register
of the fetcher's branch at 350.5 ps at FF, to a writer register clocked at
404.0 ps. Shift mode's hold uncertainty is 2 ps larger than func's (10 ps
against 8), so shift missed by 2 ps more.

A one-corner OpenSTA probe on the flow's final SPEF read the same figures
(54.6 ps of skew, -1.34 ps of hold) and tried swaps in place:
``clkbuf_leaf_72`` and its parent to SLVT put every port register within
42.9 ps, and ``input12769`` (the port's input buffer) to RVT with the
capture register's leaf buffer and its parent to SLVT raised the hold to
+5.6 ps, with setup at SS unchanged. Commit 4d00392 adds both steps to the
ECO setup stage, which found the same swaps on its own extraction (2 for
skew, 11 for hold, 22 Vt swaps in all with the 9 for setup), with setup
+6.5 ps and hold +6.6 ps on its own reading. A first draft walked the
whole clock path and ran away (hold -37 ps, skew 85 ps), because it took
the reference register's clock buffers for data cells.

``make signoff-block SIGNOFF_ARGS=--record`` in a clean checkout of
commit 4d00392 reran the ECO setup stage, the ECO's finishing, the views
and the power analysis, and then read SIGNOFF PASS, 28 groups passed, in
23 min in all. The project's own checks passed beside it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 502 s
   figures: ... power_mw=71.252 period_ns=0.909 setup_slack_ns=0.003647 hold_slack_ns=0.003132 ...
   SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with run 16, release 1.3.

============================================  ====================  ====================
Figure                                        Run 16                Run 18
============================================  ====================  ====================
setup at SS                                   +4.0 ps               +3.6 ps
hold, func, SS / TT / FF                      +16.0 / +10.5 / +9.6  +9.1 / +13.1 / +5.1
hold, shift, FF                               +7.6 ps               +3.1 ps
port register skew, SS / TT / FF              28.1 / 24.6 / 26.8    42.9 / 31.5 / 25.1
RTL match                                     91 registers (fail)   pass
static IR drop, VDD                           1.48%                 1.83%
power, workload                               71.2 mW               71.3 mW
mutants                                       29 of 30              29 of 30
============================================  ====================  ====================

The mutant draw caught 28 of 30 in the first sign-off and 29 of 30 in the
second: ``rs_delta_sum[2]`` counted as a survivor in the first and not in
the second, and ``align_q`` survived both.

The release run, ``signoff run signoff/fbc.toml --release --out
build/signoff_release18`` in a clean checkout of commit 0fc3863 (the recorded
figures committed), read SIGNOFF PASS with 29 groups passed and the record
check at 21 of 21 figures, in 11 min 54 s. Its mutant draw was 28 of 30,
with both survivors of the first sign-off.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Run Time
===========

The table gives each stage from its own timer, or from the file times
where the Makefile has none.

=====================================  ==========  ==========  ===========
Stage                                  Run 17      Run 18      Peak memory
=====================================  ==========  ==========  ===========
synthesis to placement                 10 min      11 min      n/a
clock tree                             364 s       343 s       2.1 GB
global route with repairs              998 s       1,012 s     3.2 GB
detailed route                         60 min      57 min      28.9 GB
finishing                              182 s       186 s       3.9 GB
ECO with its incremental route         26 min      42 min      34.0 GB
ECO cleanup                            13 s        38 min      25.9 GB
sign-off, own checks beside it         13 min      12 min      n/a
=====================================  ==========  ==========  ===========

The ECO setup stage with its new steps took about 4 min, and the ECO's
finishing, views and power analysis after it about 11 min.

6. Not Run
==========

* ``make signoff`` was not timed as one run, and the bridge proofs were
  not run with it.
* The cause of the ECO route's markers and DRT-1231 stop was not traced.
* The release 1.3 views were not compared with release 1.4's view by
  view.
