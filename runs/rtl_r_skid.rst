.. ===========================================================================
.. rtl_r_skid.rst  R skid buffer enable taken off m_ref_rvalid
.. ===========================================================================

=========================================
R Skid Buffer Enable off ``m_ref_rvalid``
=========================================

Cause
=====

Runs 8 and 10 missed setup at SS after global route by 40.9 and 7.8 ps on
paths from ``m_ref_rvalid`` into the fetcher's two-entry R skid buffer
(``u_ref_fetch.skid_data_q``, whose head is named ``beat_data`` in the
netlist). A beat was written only when it arrived, so ``m_ref_rvalid``,
410 ps into the cycle, formed the load enable of 512 data flops. Run 10's
clock-tree report shows the buffer tree and the hold buffer on such a path:

.. code-block:: text

   410.0 1076.8 v input external delay
    72.9 1241.6 v u_ref_fetch._7199_/Y (OA211x2_ASAP7_75t_SL)
    53.7 1331.5 ^ place8916/Y (BUFx10_ASAP7_75t_L)
    76.9 1408.4 ^ u_ref_fetch._7645_/Y (AO221x1_ASAP7_75t_L)
    38.8 1447.2 ^ hold14217/Y (BUFx2_ASAP7_75t_R)
     0.4 1447.6 ^ u_ref_fetch.beat_data[76]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -19.0   slack (VIOLATED)

The W channel of the writer had the same fault with ``m_out_wready`` before
the RTL freeze.

Fix
===

The first free entry of the skid buffer now takes ``m_ref_rdata`` in every
cycle, whether or not a beat arrives. Which entry that is follows from the
registered count and the decoder's registered window read alone.
``m_ref_rvalid`` only selects between the two precomputed next counts, and
it reaches the count, ``rready_q`` and ``read_error_q``. The head entry
still drives the window write data and the decoder's snoop without a
select, so no path behind the buffer grew. ``m_ref_rready`` stays a flop
ANDed with ``port_en``.

The ports behave exactly as before. An instrumented copy of the testbench,
kept outside the repository, recorded every output port of the block in
every ``core_clk`` and ``pclk`` cycle of the eleven runs, and the records
of the old and new RTL are identical. No latency changed anywhere.

Results
=======

Fan-out and depth were taken with OpenSTA at SS with ideal clocks and no
wires, on the flow's synthesis (``make synth``) and on the unit synthesis
of the reference path (``make -C tests/unit/refpath synth``). The old
flow figures are from run 10's netlist, whose RTL and synthesis scripts
are those of the commit before this change.

==============================================  ==========  ==========
Figure                                          Before      After
==============================================  ==========  ==========
Registers reached from ``m_ref_rvalid``         516         4
Logic cells in its fan-out cone                 903         19
Cells on its worst path, flow synthesis         8           6
Arrival of that path (ps)                       701.6       615.5
Slack of that path (ps)                         +172.2      +258.7
Slack from ``m_ref_rvalid``, unit synthesis     +122.9      +345.5
Fetcher cells, unit synthesis                   4,907       4,752
Block cells, flow synthesis                     64,046      64,277
Cycles per tile (workload)                      10.977      10.977
Cycles per tile (narrow frames)                 10.850      10.850
Ingest latency, largest (cycles)                9           9
Coverage, lines and branches (%)                98.6, 97.8  98.6, 97.8
Mutants caught, all and control                 29 of 30,   29 of 30,
                                                18 of 20    18 of 20
==============================================  ==========  ==========

The block's cell count moved by 231, partly in the decoder and the
register file, whose RTL did not change but which ABC mapped differently. The mutant draw is the same on both commits, and so are the
survivors: ``rs_delta_sum[2]`` inverted in the mode select (equivalent, as
in run 7's sign-off), the acknowledge load condition of the APB bridge
(explained in the README), and ``held_load`` stuck at 0 in the tile
former's ``tile_done``, which no run reaches. The last is a gap of the
bench and is not answered here.

Not run
=======

The new RTL has been through synthesis only. Placement, clock tree, route
and the sign-off's timing groups have not run on it, so the slack at SS
after global route is not known yet. The sign-off lock check fails on
this commit as on the one before, because the limits file does not yet
hold the frozen outline goals.
