.. ===========================================================================
.. flow_run19.rst  Run 19: release 1.4 rebuilt from its sources
.. ===========================================================================

====================================================
Run 19: Release 1.4 Rebuilt from Its Sources
====================================================

1. Run
======

Run 19 rebuilds release 1.4's layout on a machine whose build cache was
empty, so that the bench's new ``discard_follow`` run and its changed
stream checks (design review, finding 48) can be signed off on the
released layout. It is ``make eco views power NUM_CORES=8`` on a clean
checkout of commit 9e0449d into an empty build folder, in 2 h 56 min. That
commit holds the RTL of commit 9ec3bc8 and the flow, constraints and
sign-off configuration of commit 4d00392, the inputs of run 18. Every
stage ran once, from the kit set-up to the power analysis, and no stage
key was touched by hand.

2. Results
==========

The table gives each stage's figures, with slack at SS for setup and at FF
for hold on the stage's own estimate up to finishing, against run 18.

==================  ======================  =====================  =====================
Stage               Figure                  Run 18                 Run 19
==================  ======================  =====================  =====================
synthesis           cells                   65,292                 65,292
placement           setup / hold            +0.9 / -10.4 ps        +0.9 / -10.4 ps
clock tree          setup / hold            -0.4 / +0.2 ps         -0.4 / +0.2 ps
global route        setup / hold            -5.3 / +9.8 ps         -5.3 / +9.8 ps
global route        cells                   71,068                 71,068
detailed route      violations              23,341 ... 0           23,341 ... 0
finishing           setup SS / hold FF      -29.7 / -8.6 ps        -29.7 / -8.6 ps
ECO                 Vt swaps / buffers      87 / 382               87 / 382
ECO route           markers                 66                     66
ECO cleanup         violations              22,564 ... 0           22,564 ... 0
ECO setup           setup / hold            +6.5 / +6.6 ps         +6.5 / +6.6 ps
==================  ======================  =====================  =====================

Every figure repeats exactly. The ECO's route stopped once on the same pin
without an access point, and the cleanup rerouted the same 70,305 signal
nets, keeping 1,552 clock nets.

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer.raw_image\[74\]$_DFF_P_/D does not have access point
   Detailed route violations: 66
   Nets rerouted: 70305, clock nets kept: 1552
   Detailed route violations after the reroute: 0
   Vt swaps made: 22
   final      setup WNS     6.5 ps  TNS       0.0 ps  hold WNS, all corners     6.6 ps

3. Sign-off
===========

``make signoff-block SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean
checkout of commit d63a2d6, on run 19's build folder, found every stage key
unchanged and ran the sign-off and the project's own checks only. That
commit adds the ``discard_follow`` run to the bench's ``hazards`` run and
its changed stream checks, and its RTL, flow, constraints and sign-off
configuration are those of run 18. It read SIGNOFF PASS with 28 groups
passed, in 12 min 43 s, and the project's own checks passed beside it.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 754 s
   SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal run 18's, so ``runs/signoff.csv`` did not
change. The table compares the main figures.

============================================  ====================  ====================
Figure                                        Run 18                Run 19
============================================  ====================  ====================
setup at SS                                   +3.6 ps               +3.6 ps
hold, shift, FF                               +3.1 ps               +3.1 ps
port register skew, SS                        42.9 ps               42.9 ps
clock pin slew, TT                            31.4 ps               31.4 ps
static IR drop, VDD / VSS                     1.83% / 1.19%         1.83% / 1.19%
power, workload                               71.3 mW               71.3 mW
coverage, lines / branches                    98.6% / 97.9%         98.6% / 97.9%
mutants                                       29 of 30              28 of 30
============================================  ====================  ====================

The mutant draw's survivors were ``rs_delta_sum[2]`` and ``align_q``, as
in run 18's first sign-off and release run. Line and branch coverage
stayed at run 18's figures with the new run.

The release run, ``signoff run signoff/fbc.toml --release --out
build/signoff_release19`` in a clean checkout of commit 461a2bb on the same
build folder, read SIGNOFF PASS with 29 groups passed and the record check
at 21 of 21 figures, in 13 min 29 s, with the same two mutant survivors.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Run Time
===========

The table gives each stage from its own timer, or from the file times
where the Makefile has none.

=====================================  ==========  ==========  ===========
Stage                                  Run 18      Run 19      Peak memory
=====================================  ==========  ==========  ===========
synthesis to placement                 11 min      10 min      n/a
clock tree                             343 s       300 s       2.1 GB
global route with repairs              1,012 s     897 s       3.2 GB
detailed route                         57 min      55 min      29.3 GB
finishing                              186 s       166 s       3.9 GB
ECO with its incremental route         42 min      41 min      33.9 GB
ECO cleanup                            38 min      38 min      26.0 GB
ECO setup, finishing, views, power     15 min      10 min      n/a
sign-off, own checks beside it         12 min      13 min      n/a
=====================================  ==========  ==========  ===========

5. Not Run
==========

* ``make signoff`` was not run as one target. The bridge's crossing
  proofs ran after the sign-off (``make bridge-proofs PROOF_JOBS=4`` in
  the checkout of commit d63a2d6, 80 min): 13 of the 14 tasks gave their
  expected result, and the rated task stopped undecided at its 80-minute
  time-out, as before.
* The cause of the ECO route's DRT-1231 stop and markers was not traced.
* The views were not compared file by file with run 18's, which are no
  longer on the machine. The stage figures above are the comparison.
