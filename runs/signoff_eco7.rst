.. ===========================================================================
.. signoff_eco7.rst  The ECO on run 7 and the whole sign-off of its layout
.. ===========================================================================

================================================
ECO on Run 7 and Whole Sign-off of Its Layout
================================================

Why the ECO's route did not converge
=====================================

The ECO of commit 321c9da (flow/eco.tcl) made its edits on run 7's
extracted parasitics (26 clock-pin buffers on early port registers, 73 hold
buffers), and its incremental detailed route then left 600 and 498 markers
after the first two iterations. To read the markers, the ECO now writes its
database after the incremental global route (``5_eco_edit.odb``), and
``ECO_DRT_ITERS`` caps the router's iterations. A run capped at two
iterations wrote 498 markers:

=====================================================  =======
Markers by their two sources                           Count
=====================================================  =======
Metal spacing, clock-tree net against VDD or VSS       419
Metal spacing, clock-tree net against a signal net     43
Metal spacing, clock-tree net against another          21
Shorts, end-of-line and cut spacing, signal nets       12
Other                                                  3
=====================================================  =======

Every one of the first 483 lies on M1 or M2, at a via of a clock-tree net
at a cell pin (0.036 x 0.018 um boxes), on wires that the ECO never
touched. The nets are the tree's root nets (``clknet_0_*``,
``core_clk_regs``, ``delaynet_*``), which carry the tree builder's
non-default rule of double spacing. The full route of run 7 had left 0
markers on the same wires: on a routed database the router checks the
stored wires of such a net at the rule's spacing, and cannot clear them.

On the same saved database, with the rule taken off the 151 nets that had
it, the router left 112 markers after the first iteration (7 minutes) and
10 after the second: only the ECO's own wiring remained.

The ECO, converged
==================

``make eco`` with flow/eco.tcl of commit e3d08c4 (8 threads, 21 minutes,
31.7 GB peak), on run 7's final database and its SPEF at SS and FF:

* extracted start: setup +5.5 ps at SS, hold -3.5 ps at FF;
* 26 port registers more than 44 ps ahead of the mean arrival at SS got a
  BUFx2 on their clock pin;
* hold buffers: 71 endpoints under 6 ps at FF in the first round, 2 in the
  second, none in the third: 73 BUFx2;
* estimate after the edits: setup +5.5 ps, hold +6.0 ps at FF;
* 176 nets rerouted; the rule taken off 151 nets; detailed route 112, 10,
  5 and 0 markers after four iterations (14 minutes);
* the ECO's finish stage (extraction at SS, TT and FF): setup +5.5 ps at
  SS, hold +6.0 ps at FF, 0 slew and capacitance misses, 84,368 cells,
  SLVT 2.0%, utilization 57.9%.

Whole sign-off of the ECO's layout
==================================

``signoff run signoff/fbc.toml --record``, with ``[files]`` on
``build/fbc_eco/6_final.odb`` and ``.gds`` (configuration of commit
e3d08c4), first read SIGNOFF FAIL with every timing and clock item
passing: the three pending rows of run 7 had nothing left under them
(``nothing fails under the pending row``). With ``signoff/pending`` empty
(commit ee32865) the whole run was repeated with ``--record``, in about 10
minutes:

::

  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Figures of that run (``runs/signoff.csv``):

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
Setup at SS, func                          +5.5 ps, TNS 0 (inside the
                                           decoder's scan counter)
Setup at TT / FF, func                     +141.6 / +194.3 ps
Hold at FF, func / shift                   +2.7 / +0.7 ps (``m_ref_rdata``
                                           into the fetcher's skid buffer)
Hold at SS, func                           +10.2 ps
Port skew, core_clk, SS / TT / FF          43.9 / 38.9 / 35.3 ps against
                                           45.45 ps, 0 of 2,017 over
Clock-pin slew at TT                       48.9 ps (at most 60)
Clock latency at SS                        564.7 ps
Static IR drop                             1.78% VDD (12.5 mV), 1.42% VSS
Power, workload, TT                        70.3 mW (macros 51.5 mW)
DRC, routing                               0 violations, 0 router markers,
                                           0 shorts, 0 opens
Antennas                                   not judged: the kit states no
                                           antenna rules
Cells                                      64,046 synthesized, 84,368
                                           placed
Utilization                                57.9%
Die                                        277.56 x 138.78 um, 38,520 um2
Coverage                                   98.6% lines, 97.8% branches
Mutants                                    30 of 30, 19 of 20
=========================================  ==============================

The two hold figures at FF are the thinnest margins of the block: 0.7 ps
in shift mode and 2.7 ps in func, both on the ``m_ref_rdata`` input path
into ``u_ref_fetch.skid_data_q``, which the ECO's 6 ps margin did not reach,
since the flow's estimate put it at 6 ps or more.

The project's own checks
========================

On ``build/fbc_eco/6_final.odb``, as ``make signoff`` runs them: the
floorplan check (52.39% at floorplan, outline, 14 macros, pins and the
826-pin north order, no signal shape above M7, supply pins on M9, 16 scan
chains of 755 to 756 and 103 flops), the scan shift simulation (16 chains
shift 352 bits each after their length), the four-state reset check
(control outputs known after resets of 4 and 48 core cycles), the strip
read depth (2 gates) and the Vt mix (SLVT 2.03% of 84,368 cells) all pass.
