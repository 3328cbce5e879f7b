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

The tasks are in ``late_sync.sby``. The two that are decided run by ``make
-C tests/unit/control late_sync``, which CI does not call.

3. Results
==========

The runs were made on one thread each while a detailed route used the same
machine, so the times are long against an unloaded machine. Runs still
open after 40 minutes (30 for the BMC) were stopped. The table gives every
task of ``late_sync.sby``, with the figures of the rerun by the make target
in parentheses.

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
that an access carried. It was undecided after 40 minutes, so no trace
shows a completed access performed a second time. The extra access takes
whatever the held fields hold, and after any access that the pclk side has
taken they hold that access, so the same sequence after a completed write
would write it again. That step rests on reading the RTL, not on a trace.

4. Weakness
===========

The bridge can perform a register access that no open APB access asks
for. It needs two things together.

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

The specification does not exclude it. Both resets in the traces are held
for at least four cycles, the power-up rule of section 3.2 is met, and no
section sets a gap between two resets of one domain. Section 9.2 of the
Ports and Registers document states that the APB side sees a core reset of
any length, which these traces contradict for a burst of short resets.
The RTL is frozen and was not changed.

5. Not checked
==============

* A completed access performed twice, and an access completed without
  ``pslverr`` but not performed, were not shown by a trace. Both tasks
  that could show them with late synchronizers or rule them out with exact
  ones (ports_late_replay, ports_exact_prove) were undecided.
* Address, write data, strobes and read data were narrowed to the mark bit
  and one read bit. A mix of fields from two accesses is seen only in the
  mark and ``pwrite``.
* The reset synchronizers are modelled without a late stage, and clock
  gating and clock stops are not modelled.
* No completion bound was checked, so an access that never gets
  ``pready`` is not a failure of these tasks.
* Only the rated clock ratio was run, with pclk levels of 10 to 12 core
  half periods.
* Only the two decided tasks were run again through the ``late_sync``
  target as committed (10 min 33 s, both failing as expected, the second
  trace with the same events at steps 388 to 393). The control unit tests
  (``make -C tests/unit/control test``) pass in 1 min 42 s, the jitter
  bench included.
