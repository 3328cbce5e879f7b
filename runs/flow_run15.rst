.. ===========================================================================
.. flow_run15.rst  Run 15: make signoff of both releases from a clean checkout
.. ===========================================================================

====================================================================
Run 15: Both Releases Signed Off from a Clean Checkout, Timed
====================================================================

1. Run
======

Run 15 is one ``make signoff`` from a clean clone of commit 87235a4 into an
empty build folder, on 8 threads, timed end to end:

.. code-block:: text

   /usr/bin/time -v make signoff SIGNOFF_ARGS=--record NUM_CORES=8

The environment held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and an empty ``HOME``. The target applied the bridge patch
to ``build/eco_src`` and started the bridge proofs on five jobs, then built
and signed off release 1.1, then made and signed off the ECO of release
1.2. The machine has 15 cores and 47 GB. Beside the run were the bridge
proofs of the target itself (15:47 to 17:11), single sby runs on up to two
threads until about 19:00, a CI run of a clean clone on 4 threads (19:15 to
19:41) and three single-thread runs (two four-state simulations and the
bounded crossing check) near 19:05.

2. Results
==========

Both sign-offs read SIGNOFF PASS. The 19 figures that each wrote with
``--record`` equal those of ``runs/signoff.csv`` to the last digit, so the
file is unchanged. Against release 1.1's release run and run 14, every
figure of the two reports is equal except the RTL simulation's time.

.. code-block:: text

   SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed beside both: floorplan and scan, scan
shift of 16 chains, strip read depth, the Vt mix (SLVT 2.41% of 70,087
cells for release 1.2), the four-state reset runs (the ECO's copy on the
patched RTL, its synthesized netlist and its routed netlist) and the view
link at SS, TT and FF (70,107 instances for release 1.1, 70,101 for 1.2).

Every stage of release 1.1 gave run 12's and run 13's figures, and every
stage of the ECO gave run 14's.

==================  ==================  ================  ================
Stage               Figure              Earlier run       Run 15
==================  ==================  ================  ================
synthesis           cells               63,712            63,712
placement           setup / hold        -1.3 / -10.1 ps   -1.3 / -10.1 ps
global route        setup / hold        +4.1 / +10.0 ps   +4.1 / +10.0 ps
ECO of release 1.1  setup / hold FF     +8.7 / +10.0 ps   +8.7 / +10.0 ps
bridge edit         cells added,        602 / 624 / 882   602 / 624 / 882
                    removed, nets
bridge edit         hold, extracted     +3.7 ps           +3.7 ps
bridge repair       hold buffers        16                16
bridge finishing    setup SS / hold FF  +8.6 / +9.8 ps    +8.6 / +9.8 ps
==================  ==================  ================  ================

``make`` ended with exit status 2, because the bridge proofs target
failed. Four PDR tasks of commit 87235a4 timed out at 80 minutes
(any_ratio_replayed, any_ratio_lost, any_ratio_wrong_read_data and rated),
and every other task gave its expected result. The crossing proof record,
section 4.5, gives the tasks and their times. The first three are proved
by induction since commit abe81cb, whose patch changes only the proof
files, so the ECO's RTL, stage keys and sign-off inputs are those of this
run. ``make signoff`` also printed no proof lines, because its filter
matched no line of the sby logs. The filter is fixed in a later commit.

3. Release Run
==============

``signoff run signoff/fbc_eco12.toml --release --out build/signoff_release15``
then ran on run 15's ECO database in the same checkout.

It read SIGNOFF PASS with 30 checks passed, none open, and the record
check at 21 of 21 figures, in 1,035 s.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbc_eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Run Time
===========

The whole run took 4 h 11 min (``Elapsed (wall clock) time: 4:10:54``),
with a peak of 34.5 GB in release 1.1's ECO. The table gives each stage,
from its own timer where the Makefile has one and from the file times
otherwise.

=====================================  ==========  ==========  ===========
Stage                                  Run 12      Run 15      Peak memory
=====================================  ==========  ==========  ===========
synthesis to placement                 10 min      12 min      n/a
clock tree                             265 s       343 s       2.1 GB
global route with repairs              845 s       1,118 s     3.2 GB
detailed route                         59 min      73 min      29.1 GB
finishing                              170 s       216 s       3.9 GB
release 1.1 ECO                        22 min      31 min      34.5 GB
ECO finishing, views and power         6 min       11 min      2.6 GB
release 1.1 sign-off                   18 min      16 min      8.8 GB
bridge synthesis                       n/a         2 min       n/a
bridge edit with its finishing         n/a         25 min      26.6 GB
bridge repair with its finishing       n/a         30 min      30.7 GB
views and power of release 1.2         n/a         6 min       n/a
release 1.2 sign-off                   n/a         17 min      9.5 GB
total                                  2 h 17 min  4 h 11 min
=====================================  ==========  ==========  ===========

Release 1.1's part took 2 h 50 min (15:46:48 to about 18:37) against run
12's 2 h 17 min. Run 12 ran with ``-j4``, so its views and power ran side by
side, and ran beside two single-thread proof runs. Run 15 ran its stages
one after another beside five proof jobs for its first 84 minutes, which
covers the clock tree, the global route and the first half of the detailed
route, the stages that grew most. The ECO of release 1.2 took 1 h 21 min
against run 14's 56 min, with its repair beside the CI run.

5. Not Run
==========

* The bridge bench with reset bursts and the control unit tests are not
  part of ``make signoff``. They last ran as recorded in the bridge bench
  record.
* The induction tasks of the bridge proofs ran in CI and by hand (crossing
  proof record, section 4.4), not within this run.

6. Later Bench, Signed Off on Run 15's Database
===============================================

Commit 8dfff90 changes the ECO's patch in its benches only: the top-level
bench's resets run ends with back-to-back register writes and reads at
core_clk 16 ns, slower than pclk, and the bridge benches and proofs gain
the realignment check. The patched RTL equals run 15's, so no stage key
changes. In a clean clone of 8dfff90 whose build folder was run 15's,
after ``make eco-src``, three sign-off runs were made on run 15's ECO
database. The first two ran side by side beside the bridge proofs target
(seven jobs, then one); the third ran alone beside one proof job.

.. code-block:: text

   signoff run signoff/fbc_eco12.toml --out build/signoff_run16
   signoff run signoff/fbc_eco12.toml --release --out build/signoff_release16
   signoff run signoff/fbc_eco12.toml --only mutants --out build/signoff_mutants16

==================  ==========================================  ===========
Run                 Result                                      Time
==================  ==========================================  ===========
signoff_run16       SIGNOFF PASS, 30 passed, record 21 of 21    27 min 54 s
signoff_release16   SIGNOFF PASS, 30 passed, record 21 of 21    27 min 27 s
signoff_mutants16   mutants pass, 28 of 30 and 20 of 20 caught  2 min 35 s
==================  ==========================================  ===========

Every figure of the first two reports equals run 15's release run except
the RTL simulation's time (2.399 and 3.111 s against 3.054 s). The bench,
gate simulation and coverage pass with the new segment.

The sign-off's draw now catches mutant 0 (``copy_again_q`` inverted in the
copy condition): the resets run reads a register back wrong at core_clk
16 ns. The count stays at 28 of 30, because mutant 8 (``rs_delta_sum[2]``
inverted in the mode select), which run 15's sign-off proved equivalent,
now counts as a survivor in all three runs. Its equivalence proof runs
under the sign-off's limit of 20 CPU seconds: in run 15 it printed
"Networks are equivalent" after 4.72 s of its last step, and in these runs
it was stopped after "Reached local conflict limit (500)" with no verdict.
The RTL and the proof's command line are those of run 15. Its proof files,
copied during a fourth ``--only mutants`` run, were then run by hand with
the sign-off's command: alone, the proof needed 17.8 and 16.5 CPU seconds
and proved the mutant equivalent, the second time under the same 20-second
limit; with six busy processes beside it on the 15-core machine, it took
more than 20 CPU seconds and was stopped. The sign-off runs several such
proofs at once, so mutant 8's verdict depends on the load around it, and
the CI run of release 1.1's configuration on commit 53a0fb2 also counted
it as a survivor. Mutant 28 survives as before; the top-level
bench cannot reach inside the design, and the bridge benches and proofs
catch it (run 14 record, section 6).
