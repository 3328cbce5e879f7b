.. ===========================================================================
.. flow_run17.rst  Run 17: release 1.3 laid out again for the RTL match
.. ===========================================================================

=====================================================
Run 17: Release 1.3 Laid Out Again for the RTL Match
=====================================================

1. Run
======

Run 16's sign-off failed only the RTL match (design review, finding 44):
91 bridge registers differed, next to the two state machines that the
synthesis FSM pass had recoded to one-hot. Run 17 lays out the same
sources with ``synth -nofsm``, so that every state register keeps the
RTL's encoding and names. No RTL, constraint or other flow setting
changed.

Run 17 is ``make eco views power NUM_CORES=8`` on a clean checkout of
commit be782a8, with the kit copied from run 16's build folder, in 2 h 13
min. Sign-off ran on its ECO database in a checkout of commit 5e06bae. The
ECO stages were then rerun from the same routed block, on a copy of that
build folder, in a checkout of commit f570728 (section 4).

Before the layout reached routing, the RTL match alone (``signoff run
--only rtl``) was run on the floorplan's netlist. It passed every register
but one, ``u_tile_former.row_ctx[9]``, whose RTL partner
``abort_ctx_q[9]`` synthesis had tied to 1: the abort bit of the abort
marker's context has no reset and is only ever loaded with 1. With that
register listed under ``[[retimed]]`` in ``signoff/fbc.toml``, with its
reason, the match passed 7 of 7 items in 331 s, 13 of 36,653 points
resting on random cycles.

2. Results
==========

The table gives each stage, with slack at SS for setup and at FF for hold
on the stage's own estimate up to finishing, against run 16.

==================  ======================  ================  =====================
Stage               Figure                  Run 16            Run 17
==================  ======================  ================  =====================
synthesis           cells                   64,704            65,370
placement           setup / hold            +1.4 / -7.8 ps    +1.1 / -9.3 ps
clock tree          setup / hold            -1.0 / +0.6 ps    -0.7 / 0.0 ps
global route        setup / hold            -0.4 / +9.8 ps    -7.3 / +9.5 ps
global route        cells                   70,413            70,909
detailed route      violations              22,195 ... 0      22,788 ... 0
finishing           setup SS / hold FF      -21.4 / -10.3 ps  -11.7 / -3.6 ps
==================  ======================  ================  =====================

Without the FSM pass the tile former grew by 556 cells (6,960 to 7,516)
and the bridge shrank by 60. The worst global-route paths ran from the
residual lanes' ``row_q_ctx`` into the tile former (-7.3 ps), and the
detailed route was started with that miss, since the ECO's Vt swaps had
mended three times as much in run 16.

The timing ECO read +2.5 ps setup on the extracted block, since it reads
the SPEF before the constraints, made 9 Vt swaps (+6.4 ps) and 333 hold
buffers, and its incremental route ended with no marker, so the cleanup
stage had nothing to reroute. The ECO setup stage read +6.3 ps and +10.0 ps
hold.

3. Sign-off
===========

``make signoff-block SIGNOFF_ARGS=--record`` in the checkout of commit
5e06bae read SIGNOFF FAIL with 26 groups passed, in 13 min. The RTL match
passed on the final netlist. Port register skew and slew failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 151 s
           fail slew/func/SS: 2 pins over; worst u_tile_former._7853_/A1 0.3297 ns (at most 0.32), hold16697/Y 0.3289 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed, 684 s
           fail port_skew/func/SS/core_clk: 0.065427 ns (at most 0.04545), u_tile_former.skid_q[397]$_DFFE_PP_/CLK at 0.6487, mean 0.5832; 162 of 2020 port registers over
   PASS  rtl          7 of 7 items passed, 759 s
           note: not a full proof: 13 of 36653 compare points rest on 20000 random cycles (u_ref_fetch.payload_space_q[8], u_residual.rs_delta_sum[3], u_residual.rs_delta_sum[4] and 10 more)
   SIGNOFF FAIL fbc (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the main figures with run 16's sign-off.

============================================  ====================  ====================
Figure                                        Run 16                Run 17
============================================  ====================  ====================
setup at SS                                   +4.0 ps               +6.3 ps
hold, func, SS / TT / FF                      +16.0 / +10.5 / +9.6  +14.4 / +11.5 / +9.0
hold, shift, FF                               +7.6 ps               +7.0 ps
port register skew at SS                      28.1 ps               65.4 ps (fail)
slew at SS                                    pass                  2 pins at 329.7 ps
                                                                    against 320 (fail)
RTL match                                     91 registers (fail)   pass
static IR drop, VDD                           1.48%                 1.84%
power, workload                               71.2 mW               71.4 mW
mutants                                       29 of 30              28 of 30
============================================  ====================  ====================

The tile former's gated clock group came out of the tree 26 to 67 ps after
the mean arrival, behind a chain of seven ``delaybuf`` cells that the tree
builder placed ahead of its clock gate. The ECO's late-group rule only
looked for the clock tree stage's own ``port_clock_delay`` buffers and
printed ``no delay buffer above it``. The two slew pins are the net of the
flow's hold buffer ``hold16697`` (HB4xp67, RVT) on ``s_axis_tlast``, which
had 95 ps of hold slack at FF. The mutant draw was 28 of 30 again, with
``rs_delta_sum[2]`` undecided while an OpenROAD session ran beside it.

4. ECO Rerun
============

Commit f570728 mends both causes in the ECO stages. The late-group rule
also takes a link of the tree builder's delay chain that drives one load,
and ``flow/eco_setup.tcl`` swaps the driver of a slew violation one Vt step
faster in place, hold cells included, while its hold slack allows. The ECO
took out two links (``delaybuf_86``, 28.1 ps, and ``delaybuf_85``, 22.0 ps)
and left the port registers at -41.4 to +42.1 ps from the mean, inside the
45.45 ps bound. With the tile former clocked earlier, the setup swap
needed 212 cells and the hold repair 431 buffers.

.. code-block:: text

   Late port group u_tile_former.u_former_clock_gate.u_cell   26.4 to   67.0 ps, delaybuf_86_core_clk taken out (28.1 ps)
   Late port group u_tile_former.u_former_clock_gate.u_cell   -2.7 to   37.9 ps, delaybuf_85_core_clk taken out (22.0 ps)
   Port registers after the edits: -41.4 ps (u_writer.gather_q[253]$_SDFFE_PP0P_) to 42.1 ps (u_regs.entry_pay_base[267]$_DFF_P_) from the mean
   Detailed route violations: 67

The incremental route stopped at 67 markers. The cleanup stage rerouted
7,745 nets around them and met a pin without an access point (DRT-1231) in
each of its three attempts. The third reached 255 markers and stayed there
up to iteration 64, in 71 min, so the stage ended with 255 violations
(118 end-of-line keep-out, 44 cut spacing, 36 shorts), spread over the
core. The ECO setup stage then read +9.9 ps setup and +8.9 ps hold, and
its slew swap mended both pins with one swap.

.. code-block:: text

   Detailed route violations after the reroute: 255
   Slew swap round 0: 0 slew violations, 1 drivers swapped
   slew       setup WNS     9.9 ps  TNS       0.0 ps  hold WNS, all corners     8.9 ps

On the rerun's database, ``signoff run signoff/fbc.toml --only
parasitics,slack,electrical,clocks --out build/signoff_17b_timing`` in the
checkout of commit f570728 passed all four groups (SIGNOFF PARTIAL), with
every port register within the bound. The other groups were not run,
since routing would fail on the markers.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 632 s
   figures: period_ns=0.909 setup_slack_ns=0.009925 hold_slack_ns=0.006801

============================================  ====================
Figure                                        ECO rerun
============================================  ====================
setup at SS                                   +9.9 ps
hold, func, SS / TT / FF                      +16.2 / +12.3 / +8.8
hold, shift, FF                               +6.8 ps
port register skew, SS / TT / FF              41.5 / 36.7 / 39.1 ps
============================================  ====================

5. Run Time
===========

The table gives each stage from its own timer, or from the file times
where the Makefile has none.

=====================================  ==========  ==========  ===========
Stage                                  Run 16      Run 17      Peak memory
=====================================  ==========  ==========  ===========
synthesis to placement                 12 min      10 min      n/a
clock tree                             391 s       364 s       2.2 GB
global route with repairs              1,190 s     998 s       3.3 GB
detailed route                         69 min      60 min      28.7 GB
finishing                              257 s       182 s       3.9 GB
ECO with its incremental route         37 min      26 min      33.7 GB
ECO rerun (section 4)                  n/a         45 min      33.8 GB
ECO cleanup of the rerun               n/a         71 min      26.7 GB
sign-off, own checks beside it         13 min      13 min      n/a
=====================================  ==========  ==========  ===========

6. Not Run
==========

* No layout of the flow at commit f570728 came out clean: the ECO rerun's
  cleanup left 255 router markers, and no further cleanup was run.
* Release 1.3 therefore remains run 16's database, whose RTL match fails
  (signoff/pending). No release run (``--release``) was made.
* The DRT-1231 stops of the cleanup stage were not traced to a cause.
