.. ===========================================================================
.. flow_run12.rst  Run 12: make signoff from a clean checkout, timed
.. ===========================================================================

=====================================================
Run 12: Whole Sign-off from a Clean Checkout, Timed
=====================================================

1. Run
======

Run 12 is one ``make signoff`` from a clean clone of commit f07ec16 into an
empty build folder, on 8 threads, timed end to end:

.. code-block:: text

   /usr/bin/time -v make signoff -j4 NUM_CORES=8 SIGNOFF_ARGS=--record

Commit f07ec16 holds the flow and ECO of run 11. Its only change against
run 11's commit is the Makefile's ``signoff`` target, which now runs the
power analysis among its prerequisites and the project's own checks and
view link beside the sign-off command. ``-j4`` lets the views and the
power analysis run side by side. The stages themselves follow one another.

2. Results
==========

Every stage gave run 11's figures. The table compares the two runs at each
stage (slack at SS for setup and at FF for hold, on the stage's own
estimate up to the finishing stage).

==================  ================  ================  ================
Stage               Figure            Run 11            Run 12
==================  ================  ================  ================
synthesis           cells             63,712            63,712
placement           setup / hold      -1.3 / -10.1 ps   -1.3 / -10.1 ps
clock tree          setup / hold      -0.1 / +0.1 ps    -0.1 / +0.1 ps
global route        setup / hold      +4.1 / +10.0 ps   +4.1 / +10.0 ps
global route        cells             69,893            69,893
detailed route      violations        22,281 ... 0      22,281 ... 0
finishing           setup / hold SS   +9.3 / -21.7 ps   +9.3 / -21.7 ps
ECO                 hold buffers      141               141
ECO finishing       setup / hold FF   +9.7 / +8.4 ps    +9.7 / +8.4 ps
==================  ================  ================  ================

The sign-off command read SIGNOFF PASS with 28 checks passed. The record
check does not apply to a ``--record`` run, and the 19 figures it wrote
equal those of ``runs/signoff.csv`` from run 11 to the last digit, so the
file is unchanged.

.. code-block:: text

   SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks beside it passed: the floorplan and scan check,
the scan shift simulation of all 16 chains, the four-state reset runs on
RTL and netlist, the strip read depth, the Vt mix (SLVT 2.38% of 70,041
cells) and the view link at SS, TT and FF (70,055 instances, 950 ports).
``make`` ended with exit status 0.

3. Run time
===========

The whole run took 2 h 17 min (``Elapsed (wall clock) time: 2:16:52``),
against the 4.5 h aim. The table gives each stage, from the stage's own
timer where the Makefile has one and from the file times otherwise.

=====================================  ==========  ==========  ==========
Stage                                  Run 11      Run 12      Peak memory
=====================================  ==========  ==========  ==========
synthesis to placement                 n/a         10 min      n/a
clock tree                             610 s       265 s       2.1 GB
global route with repairs              2,062 s     845 s       3.2 GB
detailed route                         136 min     59 min      29.8 GB
finishing                              4 min       170 s       3.9 GB
ECO with its incremental route         49 min      22 min      33.7 GB
ECO finishing                          4 min       3 min       n/a
views and power                        9 min       3 min       2.6 GB
sign-off, own checks beside it         26 + 6 min  18 min      8.8 GB
total                                  about 5 h   2 h 17 min
=====================================  ==========  ==========  ==========

The figures are equal, so the work is the same, and the detailed route took
the same seven iterations. The time fell on every stage by a factor of 2.2
to 2.4, which is the machine and its load, not the flow. Run 11 ran on
another machine in two make runs (``make grt``, then ``make finish`` with
the ECO and the sign-off), beside other jobs that its record does not
list. Run 12 ran beside two copies of its own global-route stage (see the
global-route repeatability record) and two single-thread proof runs. The aim is met
on this machine. On run 11's machine the same flow would take about 5 hours.

The detailed route's time is still mostly its first iterations (13, 20 and
12 minutes for iterations 0 to 2 of 54). Iteration 0 leaves 22,281
violations, of which 14,254 lie on M2: end-of-line keep-outs (7,374),
rechecks (3,946), shorts (1,429) and end-of-line spacing (1,067).

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Short                0      1   1429     47    358     12    341
   eolKeepOut           0      0   7374      0    610      0    645

4. Port register skew
=====================

Sign-off reads the port registers within 39.8 ps of the mean clock arrival
at SS, inside the 45.45 ps bound but not within the tree's 30 ps aim. The
estimate gap report of run 12's routed block (``runs/estimate_gap_run12.txt``,
with a new table by port branch) and the clock path report (``make
clock-path``, scripts/report_clock_path.tcl) give the cause. The second
report compares each stage of a clock path on the clock tree stage's
placement estimate (clock wires as M5) with extraction.

All stages of a buffered path agree within 5 ps, except the first (the
clock port into its input buffer, 20 ps faster extracted, common to every
register) and the stage from a clock gate into a long wire. The writer's
gate, an ICGx1 that drives the net up to the root of its gated tree, reads
131.4 ps on the estimate and 88.7 ps extracted.

.. code-block:: text

   pin                                        cell                 placement extracted stage est stage ext   gap
   u_writer.u_writer_clock_gate.u_cell/CLK    ICGx1_ASAP7_75t_L        211.5     185.7      33.0      34.7   1.7
   clkbuf_0_u_writer.u_staging_ram0.clk/A     BUFx12_ASAP7_75t_L       342.9     274.3     131.4      88.7 -42.8

The tree is balanced on the estimate, so the writer's port branch comes out
about 45 ps early once extracted, and branches without such a stage come
out late against the mean, which falls by 38.8 ps. The tile former's port
group lies behind a delay buffer that the clock tree stage's port
alignment had added (``port_clock_delay_5``, 33 ps) and reads 8.9 to
41.6 ps late in the ECO's first reading. The table gives the port branches relative to the mean at each
source.

========================  =========  ============  ============= ============
Branch                    Registers  Placement     Global route  Extracted
========================  =========  ============  ============= ============
port_clock_branch_0       819        -5.5 / +22.3  -11.1 / +13.9 -48.4 / -25.1
port_clock_branch_2       549        -2.5 / +16.0  -7.1 / +9.7   -4.2 / +10.0
tile former's gate        622        n/a           n/a           +8.9 / +41.6
========================  =========  ============  ============= ============

The ECO of runs 11 and 12 delays only early groups, so the tile former's
group stays late. Run 13 takes the tile former's delay buffer out in the
ECO (``runs/flow_run13.rst``).

5. Not checked
==============

The DRC check of the sign-off samples 79 of 392 windows, as in run 11. The
M2 violations of the first iterations were not traced to cells or areas,
so no change to the detailed route's time was tried.
