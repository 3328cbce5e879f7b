.. ===========================================================================
.. repair_run10.rst  Repair cells of run 10 by the pin they protect
.. ===========================================================================

=================================================
Run 10: Repair Cells by the Pin They Protect
=================================================

Run 10 grew from 64,234 cells at placement to 76,181 after the clock tree
stage and 83,732 after global route. ``make report-repair`` follows every
repair cell through buffers and inverters to the pins it protects, classes
each pin, and measures the skew and hold slack at those pins. It ran on
run 10's ``5_cts.odb`` and ``5_grt.odb`` with the flow's constraints, on 4
threads, one database after the other. The finished database was not
reported.

The cells are told apart by their names, and the stage that added a cell by
the earlier databases of the same build. Nearly all of the growth is hold
buffers, 9,550 from the clock tree stage and 7,511 from the global route:

============  =========================================== =========  ==========  ============
Kind          Names                                       Placement  Clock tree  Global route
============  =========================================== =========  ==========  ============
hold          ``hold<N>``                                 0          9,550       7,511
setup         ``rebuffer<N>``, ``split<N>``, ``clone<N>``  1          11          8
electrical    ``wire<N>``, ``load_slew<N>``, ``place<N>``  5,041      1           32
clock         ``clkbuf_*``, ``clkload*``, ``delaybuf_*``,  0          2,386       0
              and the stage's own clock buffers
============  =========================================== =========  ==========  ============

The table below gives the cells added at global route, measured on that
stage's own parasitics. Skew is the capture minus the launch clock arrival
at FF. The slack before repair is the present hold slack less the delay of
the repair cells in front of the pin, so it is an estimate.

==================  ======  =========  =========  ===========  ===========
Class               Cells   Area um2   Endpoints  Skew (ps)    Before (ps)
==================  ======  =========  =========  ===========  ===========
SRAM input pins     177     13.0       276        -22.2        +9.8
scan-in hop         6,661   485.6      6,696      0.0          +14.6
output ports        2       0.2        1          +7.9         +43.5
input port paths    19      1.8        12         +6.8         -0.4
flop data pins      216     15.8       949        +4.0         +4.1
other               476     37.5       2,177      n/a          n/a
==================  ======  =========  =========  ===========  ===========

The same measure for the clock tree stage's cells, on global-route
parasitics, gives 5,449 cells on 2,807 scan-in hops (skew +2.8 ps), 1,935
on 1,104 flop data pins (+12.4 ps), 272 on 310 SRAM input pins (-14.9 ps)
and 223 on 220 input port paths. Every "other" endpoint is the input of a
logic gate, not a register pin.

Cause
=====

Nine in ten of the global route's hold buffers sit on scan-in hops, at a
median skew of 0 ps and a median of +14.6 ps of hold slack before repair.
Most of these paths were not failing. The global-route repair aims 20 ps
beyond zero, so a hop that met hold with less than that margin got a
buffer. Its cause is the margin, not the clock tree. A lower margin for the
scan-in pins alone would remove most of them, provided that extraction and
shift mode then still read positive hold on those hops.

The SRAM inputs are a separate case. The macro's Liberty asks 50 ps of
hold and 50 ps of setup on every input, with 218 ps from clock to
``rd_out``. The SRAM clock pins already arrive 20 to 47 ps ahead of the
mean register arrival at SS, and the median skew at their inputs is
-22 ps at FF, which helps their hold. Their hold buffers come from the 50 ps
requirement. At global route the SRAM paths read as follows:

================================  =========  ==========  ==========
SRAM paths                        Endpoints  Worst (ps)  Median (ps)
================================  =========  ==========  ==========
input pins, setup at SS           1,036      +74.2       +515.1
input pins, hold at FF            1,036      +10.0       +30.3
read paths (``rd_out``) at SS     1,696      +297.6      +566.2
================================  =========  ==========  ==========

An earlier SRAM clock adds its shift to the input hold and to the read
paths' setup, and takes it from the input setup. The worst input setup of
+74.2 ps leaves room for about 30 ps more, which would lift the median SRAM
input before repair from +9.8 to about +40 ps, above the 20 ps margin, and
so remove most of the 449 repair cells on SRAM inputs (33 um2). The read paths
need no help. All SRAM figures rest on the macro's typical-only view and
are estimates.

Not checked
===========

The finished database with extracted parasitics was not reported. The
slack before repair ignores the load that a buffer takes off its driver. A
cell that protects pins of several classes (1,132 at global route) is
counted once, in the first class of the table's order. Timing is in the
flow's constraint mode, with scan enable free, as the repair saw it, and
not in the sign-off modes.
