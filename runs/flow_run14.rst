.. ===========================================================================
.. flow_run14.rst  Run 14: the bridge crossing ECO of release 1.2
.. ===========================================================================

=========================================
Run 14: Bridge Crossing ECO (Release 1.2)
=========================================

1. What ran
===========

Run 14 is ``make bridge-eco NUM_CORES=8`` on commit 55e3697's sources, with
a copy of run 13's build folder (release 1.1), on this machine. The stage
keys of release 1.1 matched, so make ran only the ECO's stages. Beside it ran
the crossing proofs (up to five single-thread sby tasks) and the bridge
bench. Sign-off was ``signoff run signoff/fbc_eco12.toml --record --out
build/signoff_eco12``, with ``make bridge-own-checks`` and ``make
handoff-delta`` beside it. This is not the clean-checkout ``make signoff``
that declares a release: that run has not been made.

The ECO takes release 1.1's signed-off database (``build/fbc_eco/6_final.odb``)
and the patched RTL of ``eco/bridge_crossing.patch``, synthesized whole. Its
edit (``flow/eco_bridge.tcl``) replaces the bridge's logic, reuses the cells
of removed bridge registers for the new ones, restitches the scan chains,
sweeps the buffers that served only the old bridge, places the new cells with
every other cell locked and reroutes the changed nets. Release 1.1's timing
ECO (``flow/eco.tcl``, unchanged) then mends setup and hold at SS, TT and FF
on the edit's extraction.

2. Stages
=========

The table gives each stage's time and peak memory.

==============================  ========  ===========
Stage                           Time      Peak memory
==============================  ========  ===========
Synthesis of the patched RTL    5 min
Edit and incremental route      1,258 s   27.0 GB
Finishing of the edit           3 min     3.9 GB
Timing ECO and route            1,303 s   30.5 GB
Finishing, views and power      7 min
Whole ``make bridge-eco``       3,387 s   30.5 GB
Sign-off of ``fbc_eco12``       1,073 s   9.4 GB
==============================  ========  ===========

The edit's log:

.. code-block:: text

   Registers: 175 kept, 15 new, 23 removed; logic cells: 593 old, 587 new
   Boundary drivers sized as the release's: 6
   Core chains evened out with 2 registers moving across borders
   Scan links changed: 14
   Dead cells swept: 8; empty nets removed: 526
   Cells added 602, removed 624, moved 0, resized 0; nets rerouted 882
   Detailed route violations: 0

The timing ECO's log:

.. code-block:: text

   extracted  setup WNS     8.6 ps  TNS  0.0 ps  hold WNS, all corners  3.7 ps
   Hold buffers: 16
   repaired   setup WNS     8.6 ps  TNS  0.0 ps  hold WNS, all corners 10.0 ps
   Port delay buffers taken out: 0
   Nets to reroute: 32
   Detailed route violations: 0

3. Causes and fixes before this run
===================================

A trial of the same stages on the first draft of the bridge (run 14's
diagnosis run, ``build/fbc_eco12_trial``) showed two faults of the edit.

* The synthesized inverter that drives ``reg_addr[3]`` (INVx1) replaced the
  release's INVx4 in front of the repair tree into the register file, and
  setup read -27.7 ps at SS after the edit. The timing ECO's Vt swaps
  recovered it to +8.7 ps, but the edit now gives a new driver of a net of
  the rest of the block the release driver's size and Vt where both are the
  same kind of cell (6 drivers in run 14).
* Sign-off's equivalence check failed on ``u_packer.pk_word[30]``, and the
  final netlist failed every gate-level bench. Moving scan_out[6] to a new
  last register had reconnected a slew buffer (``load_slew12689``) that also
  drove functional loads. The walk up the port's buffers now stops below any
  buffer that drives more than the next one.

The trial also rerouted the clock leaves of the 20 reused register slots,
and clock-pin slew at TT went from 46.0 to 52.9 ps. New registers now take
over the removed registers' cells by renaming, so no clock pin moves.

4. Results against release 1.1
==============================

The table compares sign-off figures of run 14 with release 1.1's release run.

=======================================  ===============  ===============
Item                                     Release 1.1      Run 14 (1.2)
=======================================  ===============  ===============
Verdict                                  PASS, 29         PASS, 29
Setup at SS                              +8.656 ps        +8.641 ps
Hold, func, SS / TT / FF                 24.3/13.9/3.6    22.9/12.6/4.1
Hold, shift, SS / TT / FF                22.3/11.9/1.6    20.9/10.6/2.1
Port register skew, SS / TT / FF         38.2/27.7/23.9   38.1/27.6/23.8
Clock-pin slew at TT                     46.0 ps          52.5 ps
Static IR drop, VDD / VSS                1.494 / 1.289%   1.496 / 1.290%
DRC, routing, LVS                        clean            clean
SLVT share                               2.41%            2.41%
Power on the workload                    70.99 mW         71.06 mW
Synthesized cells (sign-off count)       63,594           64,006
Frozen: added / removed / moved          n/a              618 / 624 / 0
Frozen: nets rerouted                    n/a              1,439
=======================================  ===============  ===============

Figures that are worse, with their causes:

* Clock-pin slew at TT is worst at ``u_apb_reset_sync.stage1_q``, on a pclk
  leaf that lost bridge registers. Five clock leaves lost sinks and were
  rerouted with the default rule, as the release's ECO had left every clock
  net. The limit is 60 ps.
* Hold in func mode at SS and TT and in shift mode at SS and TT is 1.3 to
  1.4 ps smaller, on input paths whose cells and wires are unchanged. The
  input delays count from the port register nearest the mean clock arrival
  (the sign-off's ``at_mean_arrival``). The mean moved by 0.1 ps at SS and
  TT, so another register became the reference at each corner, and its
  early arrival differs from the old one's. The table gives the reference
  registers from the sign-off's ``timing/func/CORNER/sta.tsv`` and their
  early arrivals from its ``hold.rpt``. ``m_out_bresp[0]`` into
  ``u_writer.b_spare_resp_q[0]`` went from +25.2 to +22.9 ps at SS, the
  same 2.3 ps.

  ======  ==============================================  ==============================================  =======
  Corner  Release 1.1 reference, early arrival            Run 14 reference, early arrival                 Change
  ======  ==============================================  ==============================================  =======
  SS      ``u_tile_former.head_data[67]``, 544.2 ps       ``u_ref_decoder.build_tile[322]``, 541.9 ps     -2.3 ps
  TT      ``u_ref_decoder.stage_residual_q[11][3]``,      ``u_tile_former.strip_row_q[103]``, 403.0 ps    -1.4 ps
          404.4 ps
  FF      ``u_ref_decoder.stage_residual_q[14][3]``,      ``u_tile_former._10675_``, 326.8 ps             +0.5 ps
          326.3 ps
  ======  ==============================================  ==============================================  =======

* Setup at SS is 0.015 ps smaller on the same path, and IR drop 0.002 points
  higher, with 16 hold buffers and the new bridge cells.

The sign-off's 1,439 rerouted nets are the nets added, removed and rerouted
together, from its frozen dumps (``make rerouted-nets``, which runs
``scripts/report_rerouted_nets.py``). The edit rerouted 882 of them, and the
repair's 16 hold buffers added 16 nets and changed the pins of four. The
router rerouted 11 further nets whose pins are unchanged, ``clknet_0_pclk``
and ``irq_core`` among them.

.. code-block:: text

   nets added              520
   nets removed            526
   nets rerouted           393
     pins unchanged         11
   all three              1439
   edited                  882
     added                 504
     rerouted              378

The bridge's own checks: the patched RTL passes the sign-off's bench (15
runs), coverage and mutants. The mutants check passed at 28 of 30 caught,
and both survivors lie in the new bridge, which the sign-off's bench does
not reach (section 6). The project's own checks on the ECO database passed: floorplan
and scan (chains 756 to 755 and 98 on pclk), scan shift of 16 chains,
strip read depth, Vt mix (2.41%), the ECO's four-state reset check on the
patched RTL, its synthesized netlist and the routed netlist, and the view
link at SS, TT and FF (70,101 instances).

5. Not run or open
==================

The picture ``runs/layout_run14.png`` was written by ``flow/picture.tcl`` from
run 14's database (``DB=build/fbc_eco12/6_final.odb``).


* The clean-checkout ``make signoff`` of both releases, with its time, has
  not run, so release 1.2 is not declared.
* The full crossing proof set was not run as one make target. Its tasks ran
  one at a time, and three any-ratio checks (replayed, lost,
  wrong_read_data) are undecided after 1 h 20 min each (crossing proof
  record).
* ``signoff run signoff/fbc_eco12.toml --release --out
  build/signoff_release14`` on run 14's database read SIGNOFF PASS with 30
  checks passed and the record check at 21 of 21. It does not replace the
  clean-checkout run above.

6. Surviving Mutants of the New Bridge
======================================

The sign-off's draw (``--record`` run and run 15 alike) leaves two mutants
of the new bridge alive. Each was applied by hand to a copy of the patched
RTL and run against the crossing proofs and the bridge bench
(``make bridge_jitter SEEDS="1 2"`` and ``make bridge SEEDS="1 2"`` in
``tests/unit/control``). The table gives the results with the realignment
check of ``realign_check.sv`` (patch at eco-integrate commit 8fd7895);
before it, mutant 28 passed every proof and bench.

=====================================  ==================================  ==================================
Mutant                                 Crossing proofs                     Bridge bench
=====================================  ==================================  ==================================
0: ``copy_again_q`` inverted in        ci_any_ratio fails at step 31       fails at core_clk 16 ns (90 and
``realign | copy_again_q``             (copy_between_access)               104 errors, seeds 1 and 2)
28: ``align_q`` inverted where a       ci_any_ratio fails at step 28       both benches fail every run at
core reset ends a pending access       (realign_with_error); any_ratio's   every ratio, seeds 1 and 2 (497
                                       induction fails on the same check   to 834 pending accesses ended
                                                                           without an align toggle a run)
=====================================  ==================================  ==================================

Mutant 0 is caught by the bounded crossing check that CI runs and by the
bridge bench. The sign-off's top-level bench ran only at the rated
core_clk until commit 8dfff90, whose resets run ends with back-to-back
register accesses at core_clk 16 ns; from that commit the sign-off's draw
catches mutant 0 in that run (run 15 record, section 6).

Mutant 28 drops the align toggle when a core reset ends a pending access.
The pclk side then changes the toggle one pclk cycle later, in its align
state, where it sees the live flag low with the echo equal to its toggle,
so no port check fails. The bridge bench showed the delay before the new
check: at 909 ps against 10 ns, seed 1 gave 3,577 error replies against
3,393, and at 16 ns the latest error after a core reset came 38 pclk
cycles after it against 34. A bound on the time from a core reset to the
first OKAY reply does not catch it: by the reading of the RTL, an access
whose acknowledge was seen just before the reset reaches the align state
two cycles later than a pending one, so the mutant's extra cycle stays
within the longest case.

The new check states the specification's order (section 3.3.1): an access
is pending only while the core has echoed the last align toggle, so the
toggle changes at the edge at which a pending access ends with
``pslverr``. ``realign_check.sv`` is bound into the bridge in both bridge
benches, which count such endings and fail on any without the toggle, and
in every crossing proof task of the patched bridge, where it is the
assertion realign_with_error. The sign-off's own draw still lists mutant
28 as a survivor, because the sign-off runs the top-level bench, which may
not reach inside the design and so cannot bind the check.

