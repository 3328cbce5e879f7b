.. ===========================================================================
.. signoff_run6.rst  Whole sign-off of run 6
.. ===========================================================================

============================
Whole Sign-off of Run 6
============================

``signoff run signoff/fbc.toml`` was run whole on the routed database and
GDS of run 6 (commit 8e79053), in about 14 minutes. Its verdict was SIGNOFF
FAIL. Fifteen checks passed outright once the open-item rows written before
the run were taken away: routing, drc, lvs, antenna, placement, macros,
grid, power, ir, parasitics, corners, electrical, equiv, gatesim and
crossings, beside lock, design, bench, coverage, mutants, size, sdc,
constrained, exceptions and goals. The figures line read:

::

  synth_cells=65141 die_area_um2=38670 core_area_um2=36886 cell_area_um2=10467
  wire_length_um=5.9041e+05 power_mw=69.537 period_ns=0.909 tile_rate_ratio=0.99787

The misses, each now a row of ``signoff/pending``:

=================================  ==============  ========================================
Item                               Figure          Cause
=================================  ==============  ========================================
setup/func/SS                      -30.9 ps, 238   ``m_out_wready`` into the W output
                                                   register, 410 ps into the cycle
hold/func/FF                       -8.0 ps, 50     scan-in paths between neighbouring flops
hold/shift/FF, TT                  -10.0, -0.5 ps  the same scan-in paths
output_setup/shift/SS, TT, FF      -3.99 ns, 6     ``core_rst_n`` through the test-mode
                                                   bypass to the gated ports
clocks port_skew/func/SS           48.3 ps         38 W output registers clocked early
rtl registers                      116 of 11,483   decoder ``stage_residual_q``, not yet
                                                   understood (equiv and gatesim pass)
structure                          92 and 11       fixed AXI fields and unread ID inputs;
                                                   listed under [[allow]] with reasons,
                                                   after which structure passed
=================================  ==============  ========================================

The timing misses are for the scripted ECO stage on the routed database.
The shift-mode reset paths need the shift constraints to treat the reset
ports as asynchronous inputs, since the reset is static during shift. The
rtl item needs its points list read. None of these was done on run 6.
