.. ===========================================================================
.. bridge_late_sync.rst  APB bridge with a late first synchronizer stage
.. ===========================================================================

===========================================
APB Bridge with a Late Synchronizer Stage
===========================================

1. Cause
========

The resync proof of the control unit tests assumes that every two-stage
synchronizer of the APB bridge passes a change in exactly two cycles. A
real first stage that samples a changing input can resolve to the old
value, so the change arrives one cycle later. The synchronizer model of the
bridge bench (``sync_jitter.sv``) does this at random, and under
``FORMAL`` it now leaves the choice to the solver, a bit being late at most
once in a row. With that model the resync assertion fails at the rated
clocks. ABC's PDR gave this trace at step 319. The acknowledge mutant
record gives step 344 for the same case, from a run that is not kept.

.. code-block:: text

   Assert failed in bridge_resync_env.u_bridge: resync_check.sv:15.7-15.38
   summary: engine_0 (abc pdr) returned FAIL
   failed assertion ... at resync_check.sv:15.7-15.38 step 319

A step is half a core_clk period. The trace runs as follows.

#. Three core resets of four core cycles follow each other with one to two
   core cycles between them. Each time the core side leaves reset it
   clears its core-in-reset flag at once, because ``flag_seen`` still
   echoes the reset before. The flag is low for less than a pclk cycle.
#. The pclk side samples the flag in one of these gaps, leaves
   ``APB_CORE_RESET`` for ``APB_RESYNC_WAIT`` (step 249) and raises the
   resync request (step 272). The request toggle stays at 1.
#. The core side answers from ``CORE_UNALIGNED`` and loads the
   acknowledge toggle with the request toggle (step 279).
#. The later reset now reaches the pclk side (step 292). It falls back to
   ``APB_CORE_RESET`` and drops the resync request. The core side sees the
   request fall and enters ``CORE_RUN`` with both toggles at 1 (step 297).
#. When the flag is next seen low, the pclk side sets the request toggle
   to 0 and raises the resync request on the same pclk edge (step 314).
#. The request toggle passes its synchronizer in two core cycles and the
   resync request takes three. For one core cycle the core side sees a new
   toggle and no resync request, and ``CORE_RUN`` starts an access (step
   317). ``reg_req`` rises at step 319 with the held address, data and
   strobes of the last access that the pclk side took.

The sixth event needs the late stage. With synchronizers that resolve in one cycle
both changes arrive together, and ``CORE_RUN`` gives the resync request
priority.

2. Port property
================

``access_env.sv`` drives the bridge through its own reset synchronizers
from asynchronous ``core_rst_n`` and ``presetn`` inputs, with an APB4
master that makes one access at a time and abandons it when ``presetn``
is seen low. Each reset is held for at least four edges of its clock, and
both stay asserted from power-up until ``presetn`` has been seen on four
pclk edges, as the Rudderfish-FBC Specification, section 3.2, requires.
The clocks are those of the rated task of the resync proof (a core_clk
level lasts one step, a pclk level 10 to 12 steps). ``reg_rdata`` is free.

One access, chosen by the solver, carries bit 31 of ``pwdata`` as a mark.
The other address, data and strobe bits are held at zero and ``reg_rdata``
has one free bit, because the bridge only moves them. A perform is a cycle
in which the register file takes ``reg_req`` with the mark. The checks
follow the Rudderfish-FBC Ports and Registers document, sections 6.1 and 9.

======================  ====================================================
Check                   Fails when
======================  ====================================================
replayed                the marked access is performed twice
performed_unissued      the mark is performed before the access was issued
performed_late          the marked access is performed after its reply
wrong_fields            a marked perform carries other fields than the
                        access
lost                    the access completes without ``pslverr`` and was
                        not performed exactly once
wrong_read_data         a read completes without ``pslverr`` and
                        ``prdata`` is not the ``reg_rdata`` of the cycle
                        after its perform
error_performed         the access completes with ``pslverr`` and was
                        performed since the last core reset
error_read_data         the access completes with ``pslverr`` and
                        ``prdata`` is not zero
======================  ====================================================

The tasks are in ``late_sync.sby``. The tasks that are decided run by
``make -C tests/unit/control late_sync``, which CI does not call.

3. Results
==========

3.1 First runs
--------------

The first runs were made on one thread each while a detailed route used
the same machine, so the times are long against an unloaded machine. Runs
still open after 40 minutes (30 for the BMC) were stopped. The table gives
the tasks of ``late_sync.sby`` at that time, with the figures of the rerun
by the make target in parentheses.

==================  ==============  ==========  =========================  ==========
Task                Synchronizers   Engine      Result                     Time
==================  ==============  ==========  =========================  ==========
resync_late         late            abc pdr     fails at step 319          1 min 21 s
                                                (317 in the rerun)         (44 s)
ports_late_prove    late            abc pdr     fails at step 391          8 min 16 s
                                                (395 in the rerun)         (9 min 47 s)
                                                (performed_unissued,
                                                wrong_fields)
ports_late_replay   late            abc pdr     undecided, 1 of 8 checks   40 min,
                                                proved                     stopped
ports_exact_prove   one cycle       abc pdr     undecided, 4 of 8 checks   40 min,
                                                proved                     stopped
ports_exact_bmc     one cycle       abc bmc3    no failure to step 344     30 min,
                                                (bounded)                  stopped
==================  ==============  ==========  =========================  ==========

PDR proved error_performed, error_read_data, performed_late and
performed_unissued for synchronizers that resolve in one cycle, so the
access of the late traces cannot happen with them. It left replayed, lost,
wrong_fields and wrong_read_data open at frame 246. The bounded run with
the same synchronizers reaches past the depth of the late traces only for
the reproduction (step 319), not for the port trace (step 391). Two more
runs were made and are not tasks. A BMC of the late model with free
address, data and strobes passed step 262 in 9.5 minutes without a failure
and was stopped, which led to the narrowed data above. A variant of
ports_late_replay that cut only performs before the marked access was
issued failed at step 413 on wrong_fields, because the marked access was
abandoned by an APB reset before the bridge took it and the held fields
were again their power-up values.

The ports_late_prove trace has the same shape as the reproduction. The
pclk side saw a core reset that had already ended and abandoned the resync
after the core side had answered it (step 363), so the core side was left
in ``CORE_RUN`` with both toggles at 1. At step 384 the pclk side
left ``APB_CORE_RESET`` with the request toggle to 0 and the resync request
raised on one edge, the resync request resolved late (step 385), and the
core side performed the held fields at step 389 while no APB access was
open. No access had been taken since power-up, so the held fields were
their power-up values. The trace also releases ``presetn`` for a single
pclk edge after power-up, which the reproduction does not need.

ports_late_replay adds ``held_start.sv``, which keeps the mark out of the
power-up value of the held fields, so that a failure must perform fields
that an access carried. It was undecided after 40 minutes. The extra
access takes whatever the held fields hold, and after any access that the
pclk side has taken they hold that access, so the same sequence after a
completed write would write it again. That step rests on reading the RTL,
not on a trace.

3.2 Longer runs
---------------

The two undecided tasks were then given up to three hours each, and two
changes of method were tried on the one-cycle model. Every run used one
thread at ``nice -n 10``, with at most two solver processes at once, while
a full-chip sign-off run used the same machine (15 CPUs). The load column
gives the range of the one-minute load average during the run.

=====================  =============  ==========  =======  ===========================  ===========  =========
Task                   Synchronizers  pclk level  Engine   Result                       Time         Load
=====================  =============  ==========  =======  ===========================  ===========  =========
ports_late_replay      late           10 to 12    abc pdr  fails at step 431            30 min 16 s  0.7 to 22
                                                           (error_performed)
ports_exact_prove      one cycle      10 to 12    abc pdr  undecided, 4 of 8 checks     1 h 26 min,  0.7 to 22
                                                           proved, frame 277            stopped
ports_exact_fast_core  one cycle      1 or more   abc pdr  all 8 checks proved          2 h 51 min   2.5 to 22
ports_exact_helper     one cycle      1 or more   abc pdr  fields_loaded proved         1 s          3.0 to 5.1
ports_exact_assisted   one cycle      1 or more   abc pdr  undecided, 6 of 8 checks     1 h 46 min,  2.5 to 22
                                                           proved                       stopped
=====================  =============  ==========  =======  ===========================  ===========  =========

ports_exact_prove was stopped after 1 h 26 min to free its process for
the make target, once ports_exact_fast_core had proved seven of the eight
checks. It had proved the same four checks as in the first run, and the
proof of ports_exact_fast_core (section 3.4) decides it.

The make target was run twice. The first run had the three late tasks,
before the one-cycle tasks were added. The second had every task of
``LATE_TASKS`` except ports_exact_fast_core, which was left out on the
command line to fit the time left, so its own run above stands for it. Every
task gave its expected result, and ``make`` returned 0 both times. The
table gives the second run, with the first in parentheses.

==================  ==========================================  =============
Task                Result                                      Time
==================  ==========================================  =============
resync_late         fails at step 315 (312)                     1 min 16 s
                                                                (21 s)
ports_late_prove    fails at step 415 on performed_unissued     4 min 37 s
                    and wrong_fields (414, error_performed)     (5 min 1 s)
ports_late_replay   fails at step 449 (450), error_performed    22 min 31 s
                                                                (14 min 18 s)
ports_exact_helper  fields_loaded proved (not in the first)     1 s
Total                                                           28 min 28 s
                                                                (19 min 42 s)
==================  ==========================================  =============

With ports_exact_fast_core the target takes about 3 h 20 min on one
thread.

The steps and the failing check change from run to run, because the
anytime schedule of PDR gives each check a slice of time. The first rerun
of ports_late_prove shows the events of section 1 again. Its extra access
performs power-up held fields that carry the mark while the marked access,
which the pclk side never took, is answered with ``pslverr``. Both reruns
of ports_late_replay show the events of section 3.3 (steps 337 to 450 and
346 to 449).

3.3 Write performed with an error reply
---------------------------------------

PDR gave this trace for ports_late_replay.

.. code-block:: text

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion bridge_access_env.error_performed at access_env.sv:314.7-314.64 step 431
   DONE (FAIL, rc=0)

The marked write is performed while the register file is out of reset,
and its APB reply carries ``pslverr``. The trace runs as follows.

#. After an earlier core reset the pclk side leaves ``APB_CORE_RESET``
   and raises the resync request (step 306). The core side answers from
   ``CORE_UNALIGNED`` (step 312).
#. A core reset of four core cycles starts at step 320 and reaches the
   core logic at step 328. The reset clears the answer and sets the
   core-in-reset flag. On the same step the pclk side sees the answer and
   drops the resync request in ``APB_RESYNC_RELEASE``.
#. The core side leaves reset at step 332 while its synchronized resync
   request is still high. It passes ``CORE_ALIGN`` (step 334) into
   ``CORE_RUN`` (step 336), with the flag still set because
   ``flag_seen`` is low.
#. At step 350 the pclk side sees the answer low, goes to ``APB_IDLE``
   and leaves error mode. On the same edge the first stage of the
   core-in-reset synchronizer resolves late, so the reset is not yet
   seen.
#. The pclk side takes the marked write (step 370) and toggles the request
   (step 391). The core side starts the access from ``CORE_RUN``, and
   ``reg_req`` rises with the marked fields at step 396. The acknowledge
   toggles at step 402.
#. At step 411 the pclk side sees the core reset, enters
   ``APB_CORE_RESET`` and replies with ``pslverr``. The write completes
   with the error at step 431.

The late stage is needed in the fourth event. With synchronizers that
resolve in one cycle, the answer and the flag change on one core_clk edge
and reach the pclk side on the same pclk edge, where ``APB_CORE_RESET``
has priority, so no access is taken. PDR stops at the first failing check,
so replayed and lost were not decided for late synchronizers.

3.4 Synchronizers that resolve in one cycle
-------------------------------------------

ports_exact_fast_core is ports_exact_prove with the pclk level free from
one step up (``PCLK_HOLD_MIN`` 1, ``PCLK_HOLD_MAX`` 31, the saturated
count, so a level may last any number of steps). This is the relaxation of
the fast_core task of the resync proof. Every trace at the rated clocks is
a trace of this task, so its proof holds at the rated clocks and decides
ports_exact_prove. PDR proved seven checks within 45 minutes, and
wrong_fields took the rest of the run.

.. code-block:: text

   engine_0: Proved output 6 in frame 2 (converged).
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

While wrong_fields was open, a helper assertion was tried to shorten it.
That check compares every address, data and strobe bit, and the held
fields have no reset, so each bit needs its own argument that a power-up
value is never performed. ``fields_loaded.sv`` states the argument that
they share: once the core side has been reset, it starts an access only
after the pclk side has taken one. ports_exact_helper proves it with the
port checks removed, and a copy that asserts the opposite failed at step
66, so its condition is reachable. ports_exact_assisted takes the helper
as an assumption, which is sound because the helper is proved without the
port checks. It had proved six checks, with wrong_fields and
wrong_read_data open, when ports_exact_fast_core passed, and it was then
stopped.

.. code-block:: text

   ports_exact_helper
   engine_0: Proved output 0 in frame 2 (converged).
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

4. Weakness
===========

The bridge can perform a register access that no open APB access asks
for, and it can perform an access that it then answers with ``pslverr``.
Both need a first synchronizer stage that resolves a cycle late.

4.1 Access that no APB access asks for
--------------------------------------

It needs two things together.

* Core resets in close succession, each held for the specified four
  cycles or longer, with less than one pclk cycle between them. The
  core-in-reset flag is cleared by the echo of the previous reset, so the
  pclk side can see the core out of reset between them. It then starts a
  resync, sees the later reset and abandons it after the core side has
  answered, which leaves the core side running.
* The exit from ``APB_CORE_RESET`` changes the request toggle and the
  resync request on one pclk edge, and a core_clk edge that meets the
  change resolves the two synchronizers differently.

The extra access carries the held fields of the last access taken by the
pclk side. A write is written once more to its register, for example
CTRL.ARM or a W1C of STATUS, and a read has no effect. The APB side is in
error mode throughout, so every APB reply around it carries ``pslverr``.
When the access happens inside the last core reset, the reset clears its
effect, but the trace shows it in a cycle in which the register file is
out of reset.

4.2 Access answered with an error
---------------------------------

It also needs two things together.

* A core reset of four cycles or longer that starts after the core side
  has answered a resync and ends while the resync request is still high
  at the core side. The core side then passes ``CORE_ALIGN`` into
  ``CORE_RUN`` with its core-in-reset flag set.
* The reset clears the answer and sets the flag on one core_clk edge, and
  the first pclk edge that samples the change resolves the flag late and
  the answer on time.

The pclk side then ends the resync and takes the next access one pclk
cycle before it sees the reset. The core side performs the access, and
the pclk side answers it with ``pslverr``. Section 9.2 of the Ports and
Registers document states that an access pending when a core reset starts
ends with ``pslverr`` and is not performed. Software that repeats a write
after ``pslverr`` performs it twice. In both traces of this case the core
reset follows the previous one by less than one pclk cycle (steps 300 to
320 in the first), as in section 4.1.

4.3 Specification
-----------------

The specification does not exclude either case. The resets in the traces
are held for at least four cycles, the power-up rule of section 3.2 is
met, and no section sets a gap between two resets of one domain or
between a resync and a reset. Section 9.2 of the Ports and Registers
document states that the APB side sees a core reset of any length, which
the traces of section 4.1 contradict for a burst of short resets. The RTL
is frozen and was not changed.

5. Not checked
==============

* For late synchronizers, a completed access performed twice (replayed)
  and an access completed without ``pslverr`` but not performed (lost)
  were neither shown by a trace nor ruled out. PDR stops at the first
  failing check, and every run of ports_late_replay failed first on
  error_performed.
* ports_exact_fast_core was not run again through the make target, so
  the time given for the target uses its own run (2 h 51 min, within its
  timeout of 4 h). The load column of section 3.2 does not cover the
  reruns, during which the load average ranged from 1.0 to 25. ports_exact_prove, ports_exact_assisted and
  ports_exact_bmc stay undecided as runs and are not run by the target.
* Address, write data, strobes and read data were narrowed to the mark bit
  and one read bit. A mix of fields from two accesses is seen only in the
  mark and ``pwrite``.
* The reset synchronizers are modelled without a late stage, and clock
  gating and clock stops are not modelled.
* No completion bound was checked, so an access that never gets
  ``pready`` is not a failure of these tasks.
* The late model was run only at the rated clock ratio, with pclk levels
  of 10 to 12 core half periods. The one-cycle proof covers every pclk
  that is no faster than core_clk.
* The control unit tests (``make -C tests/unit/control test``) were not
  run again. Of the files that they use, only the ``late_sync`` target of
  the Makefile changed.
