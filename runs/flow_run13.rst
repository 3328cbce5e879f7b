.. ===========================================================================
.. flow_run13.rst  Run 13: ECO takes out a late group's delay buffer
.. ===========================================================================

================================================
Run 13: Late Port Group Without Its Delay Buffer
================================================

1. Cause and change
===================

Run 12 left the tile former's port group 8.9 to 41.6 ps late against the
mean clock arrival on the extracted parasitics, behind a delay buffer
(``port_clock_delay_5``) that the clock tree stage's port alignment had
added on its placement estimate (``runs/flow_run12.rst``, section 4). The
ECO of commit ed77dee now takes such a buffer out when a group's latest
register lies beyond the 30 ps aim and its earliest stays within the aim
without the buffer's stage delay. The loads of the buffer move to its input
net, the buffer and its output net are removed, and the input net is
rerouted with the ECO's other changed nets. The rest of the ECO is
unchanged.

2. Run
======

Run 13 is ``make signoff -j4 NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit ed77dee, with a copy of run 12's build folder. The stage
keys of synthesis to finishing matched the clone's files, so make reran
the ECO, its finishing stage, the views, the power analysis, the sign-off
and the project's checks, in 58 min 36 s. The ECO took 2,002 s at a peak
of 35.2 GB, the sign-off 1,068 s.

The ECO's log shows the new step and its effect on the groups.

.. code-block:: text

   Late port group u_tile_former.u_former_clock_gate.u_cell    8.9 to   41.6 ps, port_clock_delay_512732 taken out (26.1 ps)
   Port group u_tile_former.u_former_clock_gate.u_cell  622 registers,  -20.1 to   12.6 ps from the mean
   Port registers after the edits: -37.9 ps (u_ref_fetch.second_q[30]$_SDFFE_PN0P_) to 35.0 ps (u_regs.entry_width_tiles[2]$_DFF_P_) from the mean

The tile former's registers now launch earlier, so the hold repair put in
195 buffers (run 12: 141) and the setup step swapped 47 cells to a faster
Vt (run 12: none). 380 nets were rerouted (run 12: 280), and the
incremental route converged at 998, 70, 38, 4, 4 and 0 violations.

3. Results
==========

The sign-off read SIGNOFF PASS with 28 checks passed, and the project's
checks passed, with no failure in their log. The table compares the
sign-off figures with run 12's.

=================================  ==================  ==================
Figure                             Run 12              Run 13
=================================  ==================  ==================
Setup WNS, SS                      +9.7 ps             +8.7 ps
Hold, func, SS / TT / FF           +17.8 / +14.4 /     +24.3 / +13.9 /
                                   +3.1 ps             +3.6 ps
Hold, shift, SS / TT / FF          +15.8 / +12.4 /     +22.3 / +11.9 /
                                   +1.1 ps             +1.6 ps
Port register skew, SS / TT / FF   39.8 / 38.4 /       38.2 / 27.7 /
                                   37.4 ps             23.9 ps
Worst port register at SS          u_tile_former.      u_ref_fetch.
                                   row_data[115]       second_q[30]
Static IR drop, VDD                1.49%               1.49%
Power                              70.98 mW            70.99 mW
Cells, utilization                 70,041, 55.2%       70,093, 55.3%
DRC, routing, LVS                  clean               clean
=================================  ==================  ==================

The release run, ``signoff run signoff/fbc.toml --release --out
build/signoff_release13`` on the same database, with this run's figures
in ``runs/signoff.csv``, read SIGNOFF PASS in 17.5 minutes.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Still open
=============

Port skew is within the 30 ps aim at TT and FF but not at SS. The worst
register at SS is a single early one, ``u_ref_fetch.second_q[30]``
(-38.2 ps), the last flop of scan chain 11, which drives ``scan_out[11]``.
The ECO leaves it alone because it strings delay buffers only on registers
beyond 44 ps. The ECO's own reading also has a single late register,
``u_regs.entry_width_tiles[2]`` (+35.0 ps), which no delay buffer can bring
in. Neither was changed.

The worst hold path moved. Run 12's, ``s_axis_tdata[88]`` into the tile
former's skid buffer (+1.1 ps at FF in shift mode), now has a later
capture clock. Run 13's worst is ``scan_in[13]`` into the scan input of
``u_ref_fetch.beat_data[191]``, +1.6 ps at FF in shift mode and +3.6 ps in
func mode. The ECO's hold margin of 10 ps at each corner, on the flow's
constraints, left at least 10.0 ps at FF on every endpoint after its own
extraction, so sign-off reads this input port path at least 8.4 ps worse
than the ECO does. The cause of that gap was not traced.
