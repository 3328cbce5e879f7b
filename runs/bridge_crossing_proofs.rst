.. ===========================================================================
.. bridge_crossing_proofs.rst  Formal proofs of the release 1.2 bridge crossing
.. ===========================================================================

=======================================
APB Bridge Crossing Proofs, Release 1.2
=======================================

1. Design
=========

The release 1.2 bridge carries two toggles and one echo across the clock
domains. Towards core_clk go the request toggle ``request_q`` and the align
toggle ``align_q``. Towards pclk go the acknowledge toggle
``acknowledge_q``, the align echo ``echo_q`` and the live flag ``live_q``,
the last two through one two-bit synchronizer. No toggle and no echo is
reset. A core reset clears the live flag.

The pclk side changes the align toggle only after the core has echoed its
last change, in one of two cases: it sees the live flag low while it is
idle or waits for an answer, or it sees the live flag low with the echo
equal to the toggle while it realigns. An APB reset resumes the realignment
without a toggle of its own. The core takes a new align toggle between
accesses. It copies the request toggle into its acknowledge on two
consecutive edges, raises the live flag on the first and takes the echo on
the second, and it starts an access only while it is live, echoed and not
copying. The pclk side leaves the realignment when it sees the live flag,
the echo equal to its toggle and the acknowledge equal to its request. An
access is answered with ``pslverr`` while the pclk side sees the core in
reset or realigns after it, as the Rudderfish-FBC Ports and Registers
document, section 9.2, states.

2. Environment
==============

``crossing_env.sv`` drives the bridge through its own reset synchronizers
from asynchronous ``core_rst_n`` and ``presetn`` inputs, with an APB4
master that makes one access at a time and abandons it when ``presetn`` is
seen low. One access, chosen by the solver, carries bit 31 of ``pwdata`` as
a mark. The other address, data and strobe bits are zero and ``reg_rdata``
has one free bit. Every synchronizer of the bridge is ``sync_jitter.sv``,
whose first stage may resolve a changing input one cycle late, except in
the two release 1.1 tasks marked exact. The table gives the assumptions.

=====================  ======================================================
Item                   Assumption
=====================  ======================================================
Flops at step 0        every flop of the bridge and of both reset
                       synchronizers is free
Reset pulses           each reset input, once asserted, is held for at least
                       four edges of its own clock, and is asserted and
                       released at any other time
Judging                the master opens accesses only after a full
                       ``presetn`` pulse, a perform counts only after a full
                       ``core_rst_n`` pulse, and the mark waits for both
Clocks                 a step is the shortest clock level, and each clock
                       holds a level for its own range of steps
Rated clocks           core_clk level of 1 step, pclk level of 10 to 12
                       steps (909 ps against 10 ns, phase free)
Any ratio              both levels from 1 step up, unbounded
Slow core              core_clk level from 1 step up, pclk level of 1 step
=====================  ======================================================

The power-up rules of the tasks are listed in the next table. A rule holds
only from power-up, and the resets are free after it.

==================  =========================================================
Rule                Reset inputs at power-up
==================  =========================================================
none                free
core held           ``core_rst_n`` asserted until ``presetn`` has been seen
                    low on one pclk edge
release 1.1         both asserted until ``presetn`` has been seen low on four
                    pclk edges (Rudderfish-FBC Integration Notes)
both held           both asserted until ``presetn`` has been seen low on four
                    pclk edges and ``core_rst_n`` on four core_clk edges
==================  =========================================================

3. Checks
=========

The eight port checks are those of the late-synchronizer record of release
1.1. Three checks of ``crossing_check.sv`` are bound into the bridge and
are judged from the first core reset. A fourth bound check,
realign_with_error in ``realign_check.sv``, was added after the runs of
sections 4.2 to 4.5 (section 4.6). The table lists them.

=========================  ====================================================
Check                      Fails when
=========================  ====================================================
replayed                   the marked access is performed twice
performed_unissued         the mark is performed before the access was issued
performed_late             the marked access is performed after its reply
wrong_fields               a marked perform carries other fields than the
                           access
lost                       the access completes without ``pslverr`` and was
                           not performed exactly once
wrong_read_data            a read completes without ``pslverr`` and ``prdata``
                           is not the ``reg_rdata`` of the cycle after its
                           perform
error_performed            the access completes with ``pslverr`` and was
                           performed since the last core reset
error_read_data            the access completes with ``pslverr`` and ``prdata``
                           is not zero
acknowledge_source         the acknowledge changes other than by the answer to
                           a performed access or by a copy
copy_between_access        a copy is made during an access or before a
                           performed access is answered
align_during_access        the echo changes or the live flag rises during an
                           access
realign_with_error         a pending access ends with ``pslverr`` at a pclk
                           edge at which the align toggle does not change
resync_between_accesses    the release 1.1 resync request reaches the core
                           during an access (release 1.1 only)
=========================  ====================================================

4. Results
==========

Every task is in ``crossing.sby`` and runs by ``make -f crossing.mk TASK``
from ``tests/unit/control``. The engine is ABC's PDR unless the table says
otherwise. A task marked to fail passes when sby finds its failure. Times
are wall clock on one thread each, with up to five tasks at once on a
machine shared with other work.

4.1 Release 1.1
---------------

Each task reads the bridge of commit 04a6322 and enables one check. The
four weaknesses of the release 1.1 records are the resync order after a
burst of core resets, the write performed and answered with ``pslverr``,
the power-up order and the replays with core_clk slower than pclk.

======================  ==========  =====  ===========  ======================  =========
Task                    Syncs       Clock  Power-up     Result                  Time
======================  ==========  =====  ===========  ======================  =========
release_resync          late        rated  release 1.1  fails at step 389       3 min 45 s
release_unissued        late        rated  release 1.1  fails at step 414       8 min 15 s
release_wrong_fields    late        rated  release 1.1  fails at step 393       4 min 30 s
release_error           late        rated  release 1.1  fails at step 442       7 min 40 s
                                                        (error_performed)
release_power_up        exact       rated  none         performed_unissued      38 s
                                                        proved
release_power_up_reach  exact       rated  none         marked perform reached  1 min 56 s
                                                        at step 349
release_slow_core       exact       slow   release 1.1  fails at step 88        43 s
                                                        (replayed)
======================  ==========  =====  ===========  ======================  =========

The first four repeat the late-synchronizer record (steps 317 to 450 there).
The power-up weakness was not shown. With exact synchronizers and no
power-up rule, no marked access is performed before it was issued, once
both domains have had a full reset pulse. The reach task asserts that no
marked access is ever performed and fails at step 349, so the proof is not
vacuous. The power-up rule of release 1.1 may still be needed for an access
performed before the first full core reset, which these checks do not judge.

4.2 Release 1.2
---------------

The first table gives the PDR runs of the patched bridge at commit e83e618.
The task any_ratio ran all eleven checks at once and was stopped after
38 minutes with five decided, after which each open port check got its own
task with the same assumptions. The three bound checks are decided in every
task. A timeout is a miss. Section 4.4 decides the three open port checks
and any_ratio by induction.

=========================  =====  ==========  ==================================  ==========
Task                       Clock  Power-up    Result                              Time
=========================  =====  ==========  ==================================  ==========
any_ratio                  any    both held   performed_unissued,                 38 min,
                                              error_read_data and the three       stopped
                                              bound checks proved, six open
any_ratio_wrong_fields     any    both held   proved                              1 min 42 s
any_ratio_error_performed  any    both held   proved                              5 min 37 s
any_ratio_performed_late   any    both held   proved                              23 min 14 s
any_ratio_replayed         any    both held   undecided (timeout)                 1 h 20 min
any_ratio_lost             any    both held   undecided (timeout)                 1 h 20 min
any_ratio_wrong_read_data  any    both held   undecided (timeout)                 1 h 20 min
rated                      rated  core held   error_performed, error_read_data,   1 h 2 min,
                                              performed_unissued and the three    stopped
                                              bound checks proved, five open
=========================  =====  ==========  ==================================  ==========

.. code-block:: text

   any_ratio_performed_late
   engine_0: Proved output 2 in frame 2 (converged).
   DONE (PASS, rc=0)
   any_ratio_lost
   Reached TIMEOUT (4800 seconds). Terminating all subprocesses.
   DONE (TIMEOUT, rc=8)

The next table gives the tasks that must fail.

======================  =====  ============  ===============================  ========
Task                    Clock  Power-up      Result                           Time
======================  =====  ============  ===============================  ========
rated_free_power_up     rated  none          fails at step 28                 3 s
                                             (performed_unissued,
                                             wrong_fields)
any_ratio_release_rule  any    release 1.1   fails at step 51                 9 s
                                             (error_performed)
any_ratio_presetn_held  any    presetn held  fails at step 23                 6 s
                                             (performed_unissued,
                                             wrong_fields)
planted_realign         any    both held     fails at step 47                 24 s
                                             (align_during_access)
planted_acknowledge     any    both held     fails at step 47                 1 min 1 s
                                             (acknowledge_source)
covers                  any    both held     read, write and error replies    1 min 6 s
                                             reached (steps 46, 46, 17,
                                             smtbmc)
======================  =====  ============  ===============================  ========

The planted faults are made by ``crossing.mk`` in copies of the bridge. In
planted_realign the pclk side toggles the align request with every access
and the core realigns in the middle of one. In planted_acknowledge the
acknowledge toggles in every state of an access. The bounded run of the
first fails on copy_between_access (step 31), so each bound check has been
seen to fail. The presetn held rule asserts both inputs at power-up and
holds ``presetn`` until ``core_rst_n`` has been seen low on four core_clk
edges.

4.3 Bounded check
-----------------

``make -f crossing.mk crossing_ci`` runs ABC's BMC on the same checks
(rated clocks to 220 steps, any ratio to 44), the three failing tasks to
30 and 40 steps, and the four induction tasks of section 4.4 (any_ratio,
any_ratio_replayed, any_ratio_lost and any_ratio_wrong_read_data). CI runs
it through ``make bridge-ci``. Every task gave its expected result, in
2 min 40 s on one thread on the patched copy of the present patch, beside
the 8-thread flow of run 15.

4.4 Induction with Invariants
-----------------------------

``crossing_proof.sv`` holds about 120 invariants of the bridge, its
synchronizers and the checker's own state, among them the edge counts of
each domain after the other's power-up reset and the crossing values held
while each side waits. ``read_verilog`` ignores ``bind``, so the tasks marked
``invariants`` flatten the environment, expose its wires as ports and wrap
it in ``crossing_proof.sv``, which adds no assumption. Each task proves its
checks together with every invariant by k-induction (smtbmc with yices,
depth 3), so nothing is assumed that another task has to prove. PDR with
``scorr`` or ``dc2`` first, ``pdr -c``, and all invariants in one PDR
property were each stopped after 10 to 20 minutes without converging.

Every run was ``make -f crossing.mk BUILD/TASK.done`` in
``tests/unit/control`` of the patched copy, on one thread beside the flow.

=========================  =====  ==========  ==================================  ==========
Task                       Clock  Power-up    Result                              Time
=========================  =====  ==========  ==================================  ==========
any_ratio                  any    both held   all eleven checks proved            about 1 s
any_ratio_replayed         any    both held   proved                              about 2 s
any_ratio_lost             any    both held   proved                              about 2 s
any_ratio_wrong_read_data  any    both held   proved                              about 2 s
invariant_covers           any    both held   marked read with read data 1 and    1 min 19 s
                                              marked write reached (step 46)
=========================  =====  ==========  ==================================  ==========

Four copies of the bridge, each with one planted fault, were run against
the invariants in scratch runs that are not part of the make target. Each
made the induction fail, and the original tasks gave a counterexample for
each, so the checks named in the table are not vacuous under the
invariants.

======================================================  ===============  ==========================
Planted fault                                           Check            Counterexample
======================================================  ===============  ==========================
acknowledge never toggles on an answer                  replayed         PDR, step 50
reply sent without waiting for the acknowledge          lost             PDR, step 38
read data taken one cycle early                         wrong_read_data  BMC, step 46
one copy edge instead of two                            error_performed  PDR, step 60
======================================================  ===============  ==========================

The one-copy fault passes the three single-check induction tasks and fails
any_ratio, which shows that the second copy edge is needed. The planted
bridges of section 4.2 also fail any_ratio. The rated task, under the
weaker rated rule, was not rerun, and its five port checks stay undecided.

4.5 Whole Target
----------------

Run 15 (``runs/flow_run15.rst``) ran ``make bridge-proofs`` at the start of
``make signoff`` from a clean checkout of commit 87235a4, on five jobs
beside the 8-thread flow, before the induction tasks existed. The target
took 1 h 24 min (15:47 to 17:11). Every task gave its expected result
except the four PDR tasks that timed out at 80 minutes: any_ratio_replayed,
any_ratio_lost, any_ratio_wrong_read_data and rated. The first three are
now induction tasks, so rated alone sets the target's time.

.. code-block:: text

   any_ratio_wrong_fields     DONE (PASS, rc=0)     2 min 55 s
   any_ratio_error_performed  DONE (PASS, rc=0)     4 min 4 s
   any_ratio_performed_late   DONE (PASS, rc=0)     17 min 23 s
   any_ratio_lost             DONE (TIMEOUT, rc=8)  1 h 20 min
   any_ratio_replayed         DONE (TIMEOUT, rc=8)  1 h 20 min
   any_ratio_wrong_read_data  DONE (TIMEOUT, rc=8)  1 h 20 min
   rated                      DONE (TIMEOUT, rc=8)  1 h 20 min

The target ran again with the realignment check, by ``make bridge-proofs
PROOF_JOBS=7`` in the main tree's build folder on the patched copy of commit
8161a43 (21:53 to 23:13), beside no flow run but beside the three sign-off
runs of the run 15 record, section 6 (about 22:01 to 22:34), and a CI run
from 22:52. The three induction tasks had passed in ``make bridge-ci`` a few
minutes before on the same sources, so make did not rerun them. Every other
task gave its expected result except rated, which timed out again at 80
minutes, and the target ended with status 2 after 1 h 20 min.

.. code-block:: text

   any_ratio_wrong_fields     DONE (PASS, rc=0)     2 min 14 s
   any_ratio_error_performed  DONE (PASS, rc=0)     6 min 7 s
   any_ratio_performed_late   DONE (PASS, rc=0)     18 min 34 s
   any_ratio_presetn_held     DONE (FAIL, rc=0)     3 s, performed_unissued at step 30
   any_ratio_release_rule     DONE (FAIL, rc=0)     13 s, error_performed at step 48
   rated_free_power_up        DONE (FAIL, rc=0)     6 s, performed_unissued at step 29
   planted_realign            DONE (FAIL, rc=0)     59 s, align_during_access at step 77
   planted_acknowledge        DONE (FAIL, rc=0)     35 s, acknowledge_source at step 54
   covers                     DONE (PASS, rc=0)     1 min 7 s
   invariant_covers           DONE (PASS, rc=0)     1 min 32 s
   rated                      DONE (TIMEOUT, rc=8)  1 h 20 min

4.6 Realignment Check
---------------------

The sign-off's mutant 28 of release 1.2 (``align_q`` inverted where a core
reset ends a pending access, run 14 record section 6) passed every task of
sections 4.2 to 4.5: it changes the align toggle one pclk cycle later, in
the align state, and no port check depends on that cycle. The check
realign_with_error (``realign_check.sv``, eco-integrate commit 8fd7895)
states the order of section 3.3.1 of the specification: the align toggle
changes at the edge at which a pending access ends with ``pslverr``. The
patched, planted and planted_ack scripts read it, so every task of the
patched bridge judges it.

The runs below were made on the patched copy of that commit, with
``make -f crossing.mk`` and, for the mutant, with ``sby`` in a copy of the
tree whose bridge carried the mutant.

=========================  ========  ======================================  ==========
Task                       Bridge    Result                                  Time
=========================  ========  ======================================  ==========
any_ratio                  patched   all twelve checks proved (induction)    about 1 s
ci_any_ratio               patched   no failure to step 44                   46 s
ci_planted_realign         planted   fails at step 31 (copy_between_access)  1 s
invariant_covers           patched   passes                                  1 min 19 s
ci_any_ratio               mutant    fails at step 28 (realign_with_error)   1 s
any_ratio                  mutant    induction fails on realign_with_error   1 s
=========================  ========  ======================================  ==========

``make bridge-ci`` in the main tree, which also runs the patched bridge's
benches on two seeds at each ratio (``runs/bridge_bench_eco.rst``), passed
in 3 min 23 s with the check.

A task rated_induction (the rated clocks and rule with the invariants of
section 4.4) was tried in a scratch copy and failed its base case at step 1
on the invariant apb_stage2, which holds only under the rule of any_ratio.
The invariants were not adapted to the rated rule, so rated stays a PDR
task and undecided.

5. Draft Faults
===============

The drafted bridge (commit 248cb90) sent a Gray-coded core state (dead,
seen, release, run) and a level align request. Short BMC runs of all checks
failed, and the traces gave three causes.

* At power-up the pclk side, not yet reset, lowered the align request on
  the power-up value of its synchronizer on the edge at which the core
  entered the seen state, so the core ran without a copy and performed the
  power-up held fields (performed_unissued, step 23, rated clocks, no rule).
* The pclk side took a seen or run state that the core had left before a
  reset of either side for the answer to its current align request. The
  core then performed an access that the pclk side had answered with
  ``pslverr`` (performed_late or error_performed at steps 28 to 89, with
  pclk levels of 1 to 3 steps against a core_clk level of 1). These traces
  were taken with the copy of the first case already extended to the dead
  and release states, which did not help.
* The core left its dead state on an align request that it had seen high
  before its own reset, after the pclk side had already taken it back.

The level request could not tell one round from the next, so the bridge
now toggles the align request only after the core has echoed its last
change, and the live flag carries the core reset. The first redesign still
failed in two ways. It toggled the align request on an APB reset, and with
a one-bit toggle a second reset made the core's old echo look current. It
also raised the live flag before the echo, so a live flag with the old echo
looked aligned to a toggle made in between. An APB reset now resumes the
realignment without a toggle, and the pclk side toggles only when the echo
equals its toggle. The table compares the first short BMC runs with those
of the final bridge.

===================  ==========  ==============================  ================================
Clock                Power-up    Draft (248cb90)                 Final (e83e618)
===================  ==========  ==============================  ================================
rated                none        fails at step 23                fails at step 28
rated                core held   no failure to step 100          no failure to step 220
any                  both held   not run                         no failure to step 44
===================  ==========  ==============================  ================================

6. Power-Up Rule and Clock Ratio
================================

The rule for which the checks were run at any clock ratio asserts both
reset inputs from power-up until ``presetn`` has been seen low on four pclk
edges and ``core_rst_n`` on four core_clk edges. Either may then be released
first. Under it the eight port checks and the four bound checks are proved
for any ratio of the two clocks, unbounded: five by PDR (section 4.2) and
all twelve by induction in any_ratio (sections 4.4 and 4.6). Release 1.1's order, in
which the core reset outlasts four pclk cycles of ``presetn``, is therefore
not needed, and no spacing of core resets is needed.

Each half of the rule is needed. With only the release 1.1 rule, the pclk
side leaves reset while the core still shows its power-up live flag. It
takes that flag for an aligned core, issues the marked access, answers it
with ``pslverr`` when the first core reset becomes visible, and the core
performs it after its own realignment (any_ratio_release_rule, step 51).
With ``presetn`` held but ``core_rst_n`` free, the pclk side, not yet reset,
toggles the request from its power-up state after the core has left reset
and copied, and the core performs the power-up held fields
(any_ratio_presetn_held, step 23). With no rule the rated task fails in the
same way at step 28. The weaker rated rule (``core_rst_n`` held until the
first pclk edge of ``presetn``) is proved for three port checks only.

7. Not Checked
==============

* Address, write data, strobes and read data were narrowed to the mark bit
  and one read bit, as in release 1.1.
* The reset synchronizers are modelled without a late stage, and clock
  gating and clock stops are not modelled.
* No completion bound was checked, so an access that never gets ``pready``
  is not a failure. The bridge benches (``make -C tests/unit/control bridge
  bridge_jitter``, seeds 1 to 8) pass on the final bridge.
* Accesses performed before the first full core reset are not judged.
* Five port checks are undecided at the rated clocks under the weaker
  rated rule (task rated). The invariants of section 4.4 assume the
  both-held rule, and were not carried over to it.
* ``ci_any_ratio`` (BMC to step 44) cannot reach a failure of lost or
  wrong_read_data, because the first completed marked access comes at
  step 46. The induction tasks in ``crossing_ci`` cover those checks.
* When a reset input is asserted on the same step as a clock edge,
  ``crossing_env.sv`` counts that edge while the reset synchronizer still
  samples the old level, so after power-up ``core_judged`` and
  ``apb_judged`` can be set one edge before the logic is reset. Under the
  both-held rule both resets are low from step 0, and the invariants allow
  for the offset. The environment is unchanged.
* The live flag and the echo can resolve a cycle apart, so the pclk side
  can see the new echo with an old, low live flag and change its align
  toggle once more than the bridge's comment says. The proofs cover this
  extra round.
* The ECO's four-state reset check applied release 1.1's power-up order
  to netlists up to commit 930c6b9. Without it (``eco/check_reset_x.sh
  --power-up-rule=never`` on run 14's synthesized netlist) the core
  outputs read X from 13.65 ns, because gate-level simulation holds the
  pclk side's unreset flops at X until ``presetn`` has passed its
  synchronizer, and the core side samples them; on run 15's synthesized
  netlist the same run failed with 2,283 unknown outputs (``arvalid`` X
  from 20.93 ns). The proofs start from any value of those flops. The check
  now starts those flops random at power-up and replaces each X that one
  of them takes before the pclk domain's logic is in reset by a random
  value at once, since silicon holds 0 or 1 there, and it keeps no
  power-up order by default. On run 15's database, with a four-cycle core
  reset released before the pclk domain was reset, the patched RTL, the
  synthesized netlist and the routed netlist passed (100 values resolved
  in each netlist, none in the RTL, whose registers keep their random
  values), and the routed netlist passed with the order as well. The
  model is one random draw, not every value; the proofs cover every
  value.
