.. ===========================================================================
.. signoff_run7.rst  Whole sign-off of run 7 and its ECO
.. ===========================================================================

==================================
Whole Sign-off of Run 7 and ECO
==================================

Run 7 before the ECO
====================

``signoff run signoff/fbc.toml`` was run whole on the routed database and
GDS of run 7 (flow of commit 34f4fed), in about 16 minutes. Its verdict
was SIGNOFF FAIL, with 25 checks passed; the rows of ``signoff/pending``
were then those of run 6, three of which no longer failed. Against run 6:

* setup/func/SS passed at +5.5 ps (worst path inside the decoder's scan
  counter); the ``m_out_wready`` paths of run 6 are gone with the W ring.
  At TT and FF the worst setup path is ``m_ref_rvalid`` into the R beat
  register, at +141.7 and +194.4 ps.
* output_setup in shift mode passed (+4.79 ns), with ``core_rst_n`` bounded
  to the 10 ns test clock.
* hold missed by 3.5 ps at FF in func (9 endpoints) and 5.5 ps in shift
  (25 endpoints), all on scan-in (SI) pins.
* clocks: port_skew/func/SS read 48.2 ps against 45.45 ps, four registers
  on port paths, the earliest ``u_ref_fetch.head_strips[6]`` (the first flop
  of a scan chain, so on the path of a scan input that the functional mode
  times) and ``u_ref_fetch.second_q[25]``, both at -48.2 ps.
* rtl: 116 of 11,487 registers reported with a different next state, all
  in the decoder's ``stage_residual_q``. The netlist names these flops
  ``stage_residual_q[0][0..63]`` and ``[1][0..63]``: Yosys's memory passes
  merged the sixteen 8-bit words of the RTL's array into two 64-bit words,
  and the check paired the merged names with the RTL's
  ``stage_residual_q[sample][bit]``. With the array listed under
  [[retimed]], so that the registers it feeds are compared over random
  cycles, the rtl check passed on run 7 (7 of 7 items; 8 of 35,826 compare
  points rest on 20,000 random cycles). Synthesis that maps register
  arrays word by word keeps the RTL's names (run 8), and comes back with
  the next RTL change.
* mutants: 29 of 30 and 19 of 20. The new survivor inverts bit 2 of
  ``rs_delta_sum`` in ``rs_delta_sum <= 6'd31`` (``fbc_mode_select``). For
  a 6-bit sum, flipping bit 2 never moves it across 31 (both ``s`` and
  ``s ^ 4`` lie on the same side of 32), so no test can tell the mutant
  from the design.

The figures line read:

::

  synth_cells=64046 die_area_um2=38520 core_area_um2=36740 cell_area_um2=11277
  wire_length_um=6.3077e+05 power_mw=70.224 period_ns=0.909
  setup_slack_ns=0.005477 hold_slack_ns=-0.00551 tile_rate_ratio=0.99787

With ``signoff/pending`` rewritten for run 7 and the residual array under
[[retimed]], the whole run was repeated with ``--record``, which wrote the
figures above into ``runs/signoff.csv``. Its verdict was SIGNOFF OPEN: 26
checks passed (lock, placement, size, structure, grid, design, bench,
macros, coverage, crossings, equiv, electrical, parasitics, corners, lvs,
power, gatesim, ir, mutants, drc, routing, rtl, exceptions, constrained,
sdc, goals), and slack (the two hold rows) and clocks (port skew) stayed
open under their pending rows. IR drop read 1.78% (12.5 mV), power
70.2 mW, clock-pin slew at TT 48.9 ps, the clock latency 564 ps at SS.

The ECO
=======

``make eco`` (flow/eco.tcl) works on a copy of the routed database in
``build/fbc_eco``, with the extracted parasitics of run 7 at SS and FF:

1. Registers on port paths (reached from an AXI or scan port through
   combinational cells) more than 44 ps ahead of the mean clock arrival at
   SS get a BUFx2 of their own on their clock pin: 26 registers, at -44.1
   to -48.2 ps.
2. Every endpoint under 6 ps of hold slack at FF gets a BUFx2 in front of
   its pin, until none is left: 71 endpoints in the first round, 2 in the
   second, 73 buffers in all. The 6 ps margin covers the 2 ps more hold
   uncertainty of shift mode.
3. The new cells are legalized with every other cell locked, the 176 nets
   whose pins changed lose their wiring, and the global and detailed
   routers route them again incrementally.

After the edits its timing estimate, with the extracted parasitics and no
wire on the new nets, read setup +5.5 ps at SS and hold +6.0 ps at FF. The
incremental global route passed. The detailed route, on 8 threads, swept
the whole die in each iteration: 600 violations after the first (about 13
minutes), 498 after the second, where it was stopped before it had
converged, so the ECO's database was not signed off. The markers
were read afterwards: 483 of the 498 lay between the tree's root nets, which
carry a non-default rule of double spacing, and their neighbours, on wires
that the ECO never touched. With that rule taken off before the route, the
ECO converged and its layout was signed off (record "ECO on Run 7 and
Whole Sign-off of Its Layout").

A first form of the ECO routed every net globally afresh and repaired on
those parasitics. On run 7 that global route read hold 102 ps short and
the resizer stopped (RSZ-0074) on a net whose route the router could not
rebuild, so the ECO now edits on the extracted parasitics and routes only
the changed nets.

The project's own checks
========================

On run 7's routed database, as ``make signoff`` runs them: the floorplan
check (utilization 52.39% at floorplan, outline, macros, pins and the
826-pin north order, signal wiring at M7 and below, supply pins on M9,
16 scan chains), the scan shift simulation (16 chains shift 352 bits each
after their length), the four-state reset check (control outputs known
after resets of 4 and of 48 core cycles), the strip read depth (2 gates)
and the Vt mix (SLVT 2.04% of 84,269 cells) all pass. The floorplan check
had stopped on the routed database, since a wire's layers are not readable
from the database directly; it now reads them from the DEF beside the
database, and it was seen to fail with a DEF whose M2 wiring was moved to
M8 and with the DEF missing.
