.. ===========================================================================
.. flow_run16.rst  Run 16: release 1.3, a new layout from the repaired RTL
.. ===========================================================================

=====================================================
Run 16: Release 1.3, a New Layout from Repaired RTL
=====================================================

1. Run
======

Release 1.3 repairs three RTL defects of release 1.2 (design review,
findings 40, 41 and 43) in the tile former, the reference fetcher and the
residual lanes, so it is laid out from the sources rather than by an ECO.
The sources hold release 1.2's bridge, merged from its ECO patch. Two
script changes came with the new layout, since neither script is frozen
any more: the timing ECO and the hand-off views read the SPEF before the
constraints, so that the port budgets' reference register is picked on
extracted clock arrivals, as in sign-off (design review, finding 39).

Run 16 is ``make eco views power NUM_CORES=8`` on a clean clone of commit
1f547f2 into an empty build folder, with ``flow/views.tcl`` of commit
ea12b37 in place before the views stage. The RTL, constraints and
flow scripts of that clone are those of the signed-off commit, so the
stage keys match. The three ECO stages then ran in a clean checkout of
commit e2209ed whose build folder was run 16's: the ECO's route, kept as
``5_route_eco.odb``, was the input of the new cleanup stage, and make ran
only the stages after it. Beside the flow ran the bridge's crossing proofs
(``make bridge-proofs PROOF_JOBS=4``), a CI run on a clean clone, and the
bench work of this release. An earlier start of the same flow on commit
c07863c, the merged sources without the repairs, was stopped during the
clock tree stage; its placement read +1.2 ps setup and -8.7 ps hold
(63,728 cells).

2. Results
==========

The table gives each stage, with slack at SS for setup and at FF for hold
on the stage's own estimate up to finishing, against run 12, the last
full flow of release 1.1.

==================  ======================  ================  =====================
Stage               Figure                  Run 12            Run 16
==================  ======================  ================  =====================
synthesis           cells                   63,712            64,704
placement           setup / hold            -1.3 / -10.1 ps   +1.4 / -7.8 ps
clock tree          setup / hold            -0.1 / +0.1 ps    -1.0 / +0.6 ps
global route        setup / hold            +4.1 / +10.0 ps   -0.4 / +9.8 ps
global route        cells                   69,893            70,413
detailed route      violations              22,281 ... 0      22,195 ... 0
finishing           setup SS / hold FF      +9.3 / -7.4 ps    -21.4 / -10.3 ps
ECO                 Vt swaps, hold buffers  0, 141            282, 281
ECO route           violations              0                 428
ECO cleanup         nets rerouted           n/a               16,297
ECO cleanup         violations              n/a               9,377 ... 0
ECO setup stage     setup SS / hold         n/a               +3.6 / +9.6 ps
==================  ======================  ================  =====================

The synthesized count is 992 cells above run 12's. Most of them are the
tile former's three 128-bit registers for rows 0 to 2 of tile 0 (384
flops in place of one 128-bit register) and release 1.2's bridge.

The clock tree stage and global route read setup within 1 ps of zero,
with no congested gcell, so the detailed route was started. Extraction at
finishing read -21.4 ps at SS, 25 ps worse than global route. The worst
paths are the reference decoder's ``start_q[0]`` fanout, whose
``BUFx6f_ASAP7_75t_SL`` buffer drives a long wire (142 ps extracted), and
the input ``m_out_awready`` into ``u_writer.m_out_awaddr[17]`` through a
hold buffer of the flow's own repair (120.7 ps).

.. code-block:: text

   extracted  setup WNS   -21.3 ps  TNS    -370.9 ps  hold WNS, all corners   -12.5 ps  slew 0  cap 0
   Setup swap round 0: 56 endpoints under 3 ps at SS, 282 cells swapped
   swapped    setup WNS    11.1 ps  TNS       0.0 ps  hold WNS, all corners   -12.5 ps  slew 0  cap 0
   Hold buffers: 281
   repaired   setup WNS    11.1 ps  TNS       0.0 ps  hold WNS, all corners     6.6 ps  slew 0  cap 0

The timing ECO's Vt swaps in place took setup to +11.1 ps, and its hold
repair placed 281 buffers, against 141 in run 12, since it now reads the
port budgets against the reference register that sign-off picks. The ECO's incremental route then stopped at 428 markers:
after four iterations the count stayed at 428 up to the 64th. They lay
mostly in the reference decoder, between x = 80 and 120 um and y = 0 and
40 um (218 in two 20 um squares), where the swaps were. After the ECO's
edit 1,261 nets had no wires, of which 546 were nets that the ECO changed
and 463 of the rest were driven by cells of the reference decoder in that
area. The other nets most likely lost their wires to the incremental
global route, which the swapped cells' nets reach; this was not traced
further. The router also stopped once on a pin without an access point
(DRT-1231, ``u_regs.job_width_tiles[2]$_DFF_P_/SE``) and reran, as the
ECO script provides.

.. code-block:: text

   Nets to reroute: 546
   [ERROR DRT-1231] Pin u_regs.job_width_tiles\[2\]$_DFF_P_/SE does not have access point
   Rerouting the nets of u_regs.job_width_tiles\[2\]$_DFF_P_ after DRT-1231
   Detailed route violations: 428

Two stages follow the ECO since this run, both scripted and both in
``make eco``. ``flow/eco_clean.tcl`` reads the ECO's markers and reroutes
every net that a marker names and every net of at most 12 pins with a pin
within 3 um of a marker, keeping their guides: 16,297 nets, routed clean
in five iterations (9,377, then 8, 1, 1 and 0 markers) in 26 minutes. A
first try that rerouted every net with a pin within 4 um (23,182 nets)
stopped on DRT-1231 at ``u_writer.w_ring_data_q[429]$_DFFE_PP_/SI`` after
two iterations (14,570 and 916 markers), so the stage now reroutes the
nets of such a cell and runs again, as the ECO does.

The reroute moved wires that the ECO had timed, so ``flow/eco_setup.tcl``
extracts the block, reads setup with the SPEF before the constraints and
runs the ECO's own Vt swap on any path under 3 ps at SS. Extraction drops
the router's patches, so the swaps found are applied to the routed
database in a second session. It read +3.6 ps at SS and +9.6 ps hold,
and swapped no cell.

.. code-block:: text

   rerouted   setup WNS     3.6 ps  TNS       0.0 ps  hold WNS, all corners     9.6 ps
   Setup swap round 0: 0 endpoints under 3 ps at SS, 0 cells swapped

The finishing stage's own summary reads the same database at -3.1 ps on
``m_out_wdata[160]``, an output path from ``u_writer.w_head_next[1]``,
because ``flow/finish.tcl`` reads the constraints before the SPEF and so
picks another reference register for the port budgets (design review,
finding 39).

3. Sign-off
===========

``signoff run signoff/fbc.toml --record``, within ``make signoff-block``
on the ECO's database in the clean checkout of commit e2209ed, read
SIGNOFF FAIL with 27 groups passed and one failed, in 13 min, and wrote
the 19 figures of ``runs/signoff.csv``. The project's own checks beside it
passed: floorplan and scan, the scan shift of 16 chains, the four-state
reset runs on the RTL and the synthesized netlist, the strip read depth,
the Vt mix (SLVT 2.24% of 70,709 cells) and the view link at SS, TT and
FF (70,723 instances, 950 ports).

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 728 s
           fail registers: 91 of 11755 registers' next states differ from the RTL: u_apb_bridge.align_q, u_apb_bridge.apb_prdata[0], ...
           note: 1 registers of the RTL have no partner: u_tile_former.abort_ctx_q[9]
           note: 5 registers of the final netlist have no partner: u_apb_bridge.apb_state_q[3], u_apb_bridge.apb_state_q[4], u_apb_bridge.take_rdata, u_tile_former._12133_, u_tile_former._12134_
   SIGNOFF FAIL fbc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every differing register is in the APB bridge, whose two state machines
synthesis recoded to one-hot (``apb_state_q`` from three flops to six, one
of them named ``take_rdata`` after the signal that it equals,
``access_state_q`` from two to four, as the synthesis log's FSM_RECODE
pass shows). The same groups found the rest sound: the
final netlist equals the synthesized one register by register (equiv),
and the bench passes on both netlists from three random starts and from
all ones (gatesim). Release 1.2's bridge, of the same RTL and synthesis
script, passed the RTL match. The cause is not traced, so the item stands
in ``signoff/pending`` as design review finding 44, without a 'tool:'
reason.

============================================  ========================================
Figure                                        Run 16
============================================  ========================================
setup at SS                                   +4.0 ps, output path into
                                              ``m_out_wdata[160]``; +11.4 ps between
                                              registers
hold, func, SS / TT / FF                      +16.0 / +10.5 / +9.6 ps
hold, shift, SS / TT / FF                     +14.0 / +8.5 / +7.6 ps
port register skew, SS / TT / FF              28.1 / 24.6 / 26.8 ps
clock pin slew at TT                          32.3 ps
static IR drop, VDD / VSS                     1.48% / 1.26%
power, workload                               71.2 mW
coverage, lines / branches                    98.5% / 97.8%
mutants                                       29 of 30, 20 of 20
DRC                                           clean on 79 of 392 windows
============================================  ========================================

With that row in ``signoff/pending``, ``signoff run signoff/fbc.toml --out
build/signoff_open16`` on the same database read SIGNOFF OPEN in 12 min,
with the record check at 21 of 21 figures of ``runs/signoff.csv``. Its
mutant draw caught 28 of 30: the mode select's ``rs_delta_sum[2]`` mutant,
proved equivalent in the first run, was left undecided at the 20 CPU-second
limit beside the CI run. No release run was made, since an open item
fails it.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 733 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN fbc (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

4. Run Time
===========

The table gives each stage from its own timer, or from the file times
where the Makefile has none.

=====================================  ==========  ==========  ===========
Stage                                  Run 12      Run 16      Peak memory
=====================================  ==========  ==========  ===========
synthesis to placement                 10 min      12 min      n/a
clock tree                             265 s       391 s       2.1 GB
global route with repairs              845 s       1,190 s     3.3 GB
detailed route                         59 min      69 min      29.5 GB
finishing                              170 s       257 s       3.9 GB
ECO with its incremental route         22 min      37 min      33.9 GB
ECO cleanup                            n/a         26 min      26.2 GB
ECO setup stage, finishing, views      6 min       12 min      n/a
and power
sign-off, own checks beside it         18 min      13 min      n/a
=====================================  ==========  ==========  ===========

The stages sum to about 3 h 20 min, with the bridge proofs (1 h 20 min on
4 jobs) beside the flow. This was not one timed ``make signoff``: the
cleanup and setup stages were added after the ECO had run, and the run
shared the machine with a CI run, the proofs and bench work.

5. Not Run
==========

* No ``make signoff`` ran from a clean checkout in one go, and no
  release run (``--release``) was made, since the RTL match is open.
* The cause of the 715 nets that lost their wires in the ECO's edit
  without being changed by it was not traced.
* Release 1.2's views were not rebuilt, so the integration notes compare
  the two releases on the figures that they record, not view by view.
