.. ===========================================================================
.. mutant_bridge_ack.rst  Surviving acknowledge mutant of the APB bridge
.. ===========================================================================

=====================================
Acknowledge Mutant of the APB Bridge
=====================================

Cause
=====

The mutant check of the sign-off leaves one mutant of the control draw
alive, and its own proof does not decide it:

.. code-block:: text

   survivor 92 (control): rtl/fbc_apb_bridge.sv:385: 'core_state_q == CORE_RUN'
   stuck at 1 in '((core_state_q == CORE_UNALIGNED) || (core_state_q == CORE_ALIGN) ||',
   in the logic of u_apb_bridge.acknowledge_d

The term is ANDed with the synchronized resync request. With the term stuck
at 1, the acknowledge toggle is also loaded from the request toggle while
the resync request is high in the access, read and answer states. The
mutant therefore differs from the design only if the resync request reaches
the core side while it performs an access.

Proof
=====

The resync proof of the control unit tests (``make -C tests/unit/control
resync_proof``) binds one assertion into the bridge: while the core side is
out of reset and its synchronized resync request is high, it is unaligned,
aligning or running, never in an access. The bridge starts from any state,
both domains stay in reset until ``presetn`` has been seen on four pclk
edges, and afterwards each reset may be asserted at any time for at least
four edges of its clock. All APB and register inputs are free. The
synchronizers are the RTL's two-stage ones. ABC's PDR engine decides the
three tasks in the table.

=========  ==================================================  ========  =====
Task       Steps a clock level (a step is a core half period)  Result    Time
=========  ==================================================  ========  =====
rated      core_clk 1, pclk 10 to 12                           proved    2 s
fast_core  core_clk 1, pclk 1 or more                          proved    21 s
slow_core  core_clk 4, pclk 1 or more                          fails     34 s
=========  ==================================================  ========  =====

The times are from an unloaded machine. The slow_core task is expected to
fail (at step 148), so the assertion can fire. Because the resync request never meets an access while core_clk runs
at least as fast as pclk, the mutated term never changes the acknowledge,
and the mutant is equivalent to the design at every port of the bridge.
The mutant check of the sign-off still counts it as a survivor, since only
its own proof can replace it.

A miter of the bridge and the mutant under the rated clocks, from a start
of zeros, was also given to PDR. It was undecided after 50 minutes (frame
103), and after 25 minutes with the assertion above taken as an assumption
(frame 99). The equivalence rests on the assertion, not on the miter.

Simulation
==========

A one-off bench ran the bridge and the mutant side by side from the RTL,
with random APB traffic, resets of either domain through the reset
synchronizers and pclk at 10 ns. The table gives one seed at each core
period, over 20 ms with about three resets a microsecond.

===========  ==========  ===================  ===============  ==============
core_clk     Accesses    Acknowledge differs  Outputs differ   Design replays
===========  ==========  ===================  ===============  ==============
0.909 ns     254,292     0 cycles             0                0
1.0 ns       254,931     0 cycles             0                0
40 ns        324,090     4,481 cycles         2,676            234
===========  ==========  ===================  ===============  ==============

In other runs the design itself performed an access twice from a core
period of 16 ns on, and the mutant differed at the ports from 20 ns on.
The specification gives both clock periods but no bound on their ratio.

Result
======

No test of the bench can kill the mutant at the specified clocks, so no run
was added. The mutant check ran before and after the proof was added, on
the same RTL and bench.

=======================  ===============================  ===============
Mutant draw              Before                           After
=======================  ===============================  ===============
All modules              29 of 30 (1 proved equivalent)   the same
Control logic            18 of 20                         the same
=======================  ===============================  ===============

The bench and coverage groups, run once, pass with 15 of 15 items, 98.6%
of lines and 97.8% of branches.

The sign-off of run 7 after its ECO recorded 30 of 30 and 19 of 20. Both
runs here left two more survivors: bit 2 of ``rs_delta_sum`` inverted
(equivalent by reasoning, as in run 7) and ``held_load`` stuck at 0 in the
tile former, which no run examined further.

Not checked
===========

* With a synchronizer model whose first stage may resolve one cycle late,
  the assertion fails at the rated clocks (step 344). The request toggle and
  the resync request leave the pclk side on the same edge when a core reset
  ends, and a late resync request lets a running core side take the new
  request toggle as an access. The record APB Bridge with a Late
  Synchronizer Stage, section 3, shows that access at the register file
  while no APB access is open.
* The proof covers the bridge alone. Clock gating of core_clk and clock
  stops are not modelled.
