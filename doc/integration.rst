.. ===========================================================================
.. integration.rst  Chip integration notes
.. ===========================================================================

==================================
Rudderfish-FBC Integration Notes
==================================

1. Block
========

Rudderfish-FBC is delivered as one hard block, ``fbc``, for ASAP7. It is a
2:1 rectangle with its long edge to the north, and it holds fourteen
``fakeram_256x64`` macros. The pixel stream and both AXI4 masters leave on
the north edge, in the frozen port order of the abutting camera-island
switch. APB, clocks, resets, the interrupt and scan leave on the west edge.
Signals route on M1 to M7, and M8 and M9 carry power only. The behaviour at
the ports and registers is given in Rudderfish-FBC Ports and Registers.

2. Clocks
=========

The block has two clock inputs, asynchronous to each other. Every flip-flop
in the block is clocked by one of them, and the only crossings are the APB
bridge, the interrupt synchronizer and the reset synchronizers. The table
gives the clocks of functional mode.

==========  ==========  ===============  ===============  ==========================
Clock       Period      Setup uncert.    Hold uncert.     Contents
==========  ==========  ===============  ===============  ==========================
core_clk    909 ps      27 ps            8 ps             stream, AXI, all coding
pclk        10 ns       300 ps           10 ps            APB side, ``irq``
==========  ==========  ===============  ===============  ==========================

The chip balances its clock tree to the block's clock latency at its port
registers, the mean arrival from the clock pin to the registers on port
paths. The table gives the figures of the block's own tree, from the
sign-off of run 18 after its ECO, with extracted parasitics. Every
core_clk port register lies within 45.45 ps of the mean (5% of the
period), the farthest at 42.9 ps at SS
(``u_writer.w_ring_data_q[452]``).

==========  ==========  ==========  ==========  =============================
Clock       SS          TT          FF          Port registers
==========  ==========  ==========  ==========  =============================
core_clk    626 ps      465 ps      375 ps      2,020 (func), 2,018 (shift)
pclk        89 ps       66 ps       53 ps       85 (func), 83 (shift)
==========  ==========  ==========  ==========  =============================

Both clocks must run while their resets are asserted, because every
flip-flop but those of the reset synchronizers resets synchronously. Both
must also run whenever software uses the APB slave, because each access
crosses into ``core_clk`` and back.

3. Resets
=========

``core_rst_n`` and ``presetn`` are active low. After the power-up order
below, they can be asserted and released at any time and in any order. Each goes through its own
synchronizer inside the block, so both assertion and release act on an edge
of the domain's own clock. The table gives the shortest reset pulses.

============  ============  ================================
Reset         Domain        Shortest pulse
============  ============  ================================
core_rst_n    core_clk      4 core_clk cycles (3.64 ns)
presetn       pclk          4 pclk cycles (40 ns)
============  ============  ================================

At power-up both domains start in an unknown state. Both reset inputs must
be asserted from power-up, with both clocks running, and neither may be
released until ``presetn`` has been asserted for four pclk cycles and
``core_rst_n`` for four core_clk cycles. Either may then be released first.
Release 1.1 required ``core_rst_n`` to outlast four pclk cycles of
``presetn``. A power-on reset that holds both for 1 us meets either rule.

A core reset abandons the AXI bursts that are outstanding on ``m_ref_`` and
``m_out_``, because the block drops its valid and ready outputs without the
handshake. The AXI slaves behind both masters (interconnect ports and the
memory controller) must therefore be reset by ``core_rst_n`` too. Where that
cannot be arranged, software must set CTRL.STOP, wait until STATUS.IDLE reads
1, and only then reset the core. The stream source may stay out of reset,
because the block holds ``s_axis_tready`` low during the reset and discards
stream beats up to the next frame start afterwards.

An APB reset alone leaves the core running. A core reset alone is seen by the
APB side whatever its length. After either reset the bridge resynchronizes,
and APB accesses during a core reset end with ``pslverr``.

Core resets need no spacing. The crossing proofs of release 1.2 cover every
sequence of core and APB resets that starts with this power-up order and
whose pulses meet the table above, at any ratio of core_clk to pclk, with
synchronizers whose first stage may resolve a cycle late. Release 1.1
required core resets to be spaced by four pclk cycles.

4. Pins
=======

4.1 West edge
-------------

The 124 west-edge pins are placed on M4, spread evenly over the core's
134.46 um height on the M4 track grid, 0.4 um deep. They hold ``core_clk``, ``core_rst_n``,
``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
``scan_out[15:0]``, the APB slave (``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_pstrb[3:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``)
and ``irq``. Their order along the edge is not fixed.

4.2 North edge
--------------

The 826 north-edge pins are placed on M5 in the order of the abutting
switch, from west to east, between x = 2.172 um and 275.388 um on the M5
track grid. Their pitch is 0.331 um on average (0.288 to 0.336 um), and
each pin is 0.024 um wide and 0.4 um deep. The views hold the order with
each pin's layer and position (fbc_north_pins.txt). Each bus runs in ascending bit order, so bit 0 is
its westmost pin. The table gives the order, with each pin's position
counted from 0 at the west end.

=====  =====  ==========================  =======
First  Last   Port                        Channel
=====  =====  ==========================  =======
0      3      ``m_ref_arid[3:0]``         AR
4      35     ``m_ref_araddr[31:0]``      AR
36     43     ``m_ref_arlen[7:0]``        AR
44     46     ``m_ref_arsize[2:0]``       AR
47     48     ``m_ref_arburst[1:0]``      AR
49     49     ``m_ref_arlock``            AR
50     53     ``m_ref_arcache[3:0]``      AR
54     56     ``m_ref_arprot[2:0]``       AR
57     60     ``m_ref_arqos[3:0]``        AR
61     61     ``m_ref_arvalid``           AR
62     62     ``m_ref_arready``           AR
63     66     ``m_ref_rid[3:0]``          R
67     322    ``m_ref_rdata[255:0]``      R
323    324    ``m_ref_rresp[1:0]``        R
325    325    ``m_ref_rlast``             R
326    326    ``m_ref_rvalid``            R
327    327    ``m_ref_rready``            R
328    455    ``s_axis_tdata[127:0]``     stream
456    456    ``s_axis_tvalid``           stream
457    457    ``s_axis_tready``           stream
458    458    ``s_axis_tlast``            stream
459    459    ``s_axis_tuser``            stream
460    463    ``s_axis_tdest[3:0]``       stream
464    467    ``m_out_awid[3:0]``         AW
468    499    ``m_out_awaddr[31:0]``      AW
500    507    ``m_out_awlen[7:0]``        AW
508    510    ``m_out_awsize[2:0]``       AW
511    512    ``m_out_awburst[1:0]``      AW
513    513    ``m_out_awlock``            AW
514    517    ``m_out_awcache[3:0]``      AW
518    520    ``m_out_awprot[2:0]``       AW
521    524    ``m_out_awqos[3:0]``        AW
525    525    ``m_out_awvalid``           AW
526    526    ``m_out_awready``           AW
527    782    ``m_out_wdata[255:0]``      W
783    814    ``m_out_wstrb[31:0]``       W
815    815    ``m_out_wlast``             W
816    816    ``m_out_wvalid``            W
817    817    ``m_out_wready``            W
818    821    ``m_out_bid[3:0]``          B
822    823    ``m_out_bresp[1:0]``        B
824    824    ``m_out_bvalid``            B
825    825    ``m_out_bready``            B
=====  =====  ==========================  =======

5. Port timing
==============

Each port has a budget for the logic outside the block. An input may arrive
up to its budget after the mean arrival of its clock at the block's port
registers, and an output is valid early enough for an outside path of its
budget before the next edge. Hold is checked with no outside delay. The
registers on port paths are clocked within 30 ps of the mean arrival, so the
chip can time every port against one clock latency per domain. The table
gives the budgets.

=====================  ======  ========  ==========  ==========
Ports                  Mode    Clock     Input       Output
=====================  ======  ========  ==========  ==========
``s_axis_*``           func    core_clk  365 ps      365 ps
``m_ref_*``            func    core_clk  410 ps      410 ps
``m_out_*``            func    core_clk  410 ps      410 ps
``apb_*``, ``irq``     func    pclk      4.5 ns      4.5 ns
every port             shift   both      4.5 ns      4.5 ns
=====================  ======  ========  ==========  ==========

The budgets assume a BUFx2_ASAP7_75t_L driving each input and a load of 4 fF
on each output. ``m_ref_arready``, ``m_out_awready`` and ``m_out_wready`` are
the ends of the longest input paths, because each advances its channel's
output register in the same cycle.

``core_rst_n`` and ``presetn`` are asynchronous inputs and need no timing
from outside. ``irq`` is a level synchronized to ``pclk``. The receiver may
treat it as asynchronous.

6. Scan
=======

The block has full scan in 16 chains, with ``scan_in[i]`` and
``scan_out[i]`` as the ends of chain i. Chains 0 to 14 hold the core_clk
flip-flops, with lengths within one of each other, and chain 15 holds the
pclk flip-flops. The flip-flops of the two reset synchronizers are the only
ones outside the chains. The kit's scan flip-flop has only an inverting
output, so each chain inverts the data between its ends.

The table gives the chains of the routed block.

=========  ==========  =========  ======================
Chains     Clock       Length     Ends
=========  ==========  =========  ======================
0 to 10    core_clk    756        scan_in[i], scan_out[i]
11 to 14   core_clk    755        scan_in[i], scan_out[i]
15         pclk        103        scan_in[15], scan_out[15]
=========  ==========  =========  ======================

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at
1. ``test_mode`` bypasses the reset synchronizers, so the tester drives both
reset inputs directly. The clock gates pass the clock while ``scan_en`` is
high. In functional use ``scan_en`` and ``test_mode`` must be tied or driven
to 0.

7. Power
========

The block has one supply, VDD at 0.7 V nominal, and ground VSS. Its supply
pins are on M9 across the whole block, and M8 and M9 carry only power. The
chip grid connects to the M9 pins from above.

Static IR drop inside the block is limited to 3% of the supply per rail,
measured from the M9 pins to the cell rails at TT. The chip's own grid drop
to the block's M9 pins adds to this, so the chip must hold its own drop at
the pins within the share of the chip budget that it leaves outside the
block.

Two analyses of run 18's database after its ECO give the drop, on
different loads. The flow's power analysis (``make power``) takes each
SRAM at 1.5 mW, as the specification states (21 mW for the fourteen), and
the logic at the tool's default activity, 149 mW in all. The sign-off
takes the activity of the workload and the SRAM view's own power, 71.3 mW
in all. The sign-off's figure is the one judged against the limit, and the
chip's share is taken from it. The table gives both.

==========  ========================  ========================  ===============
Rail        Flow, SRAM at 1.5 mW      Sign-off, workload        Left to the
            (149 mW)                  (71.3 mW)                 chip of 3%
==========  ========================  ========================  ===============
VDD         23.7 mV (3.39%)           12.8 mV (1.83%)           8.2 mV (1.17%)
VSS         21.8 mV (3.11%)           8.4 mV (1.19%)            12.6 mV (1.81%)
==========  ========================  ========================  ===============

The flow's drops lie above 3% because the default activity puts most of
the 149 mW in the logic.

8. Hand-off views
=================

Every view is built from the routed database of the block by the
repository's Makefile. The table lists the views.

=========================  ====================================================
View                       Contents
=========================  ====================================================
Routed database            OpenROAD database of the routed block
GDS                        layout, with the kit's cells and macros merged
Netlist                    Verilog after scan insertion and routing, with
                           power pins
SPEF                       extracted parasitics of the routed block, one file
                           per corner (SS, TT, FF)
LEF                        abstract with pins, blockages and M9 supply pins
Liberty                    timing model of the block at its ports, one file per
                           corner (SS, TT, FF), with VDD and VSS as supply pins
SDC                        constraints of each mode (func and shift), written
                           by the tool with every value resolved
North-edge pin order       the table of section 4.2
Kit set-up script          builds the macro set from the installed kit
=========================  ====================================================

The release withdraws ``fakeram_256x128``. The kit set-up script
(``flow/kit_setup.sh``) builds the macro set from the installed ASAP7 kit
without it, so an instance of it fails to link. The chip must link the block
against the same macro set.

The views were linked as the chip reads them, the netlist with the kit's
abstracts and the block's abstract, and the kit's Liberty with the block's,
in one session per corner (``make link-views``). For run 18 after its ECO,
the netlist linked with 71,484 instances at SS, TT and FF, and its 950
signal ports matched the abstract's and the Liberty's pins one for one.

9. Estimates
============

Some figures rest on models that the kit gives only in part. The SRAM
model has only a typical view, so the timing figures of paths through the
macros are estimates, derated by 10% at every corner, and the macros'
power and their share of the IR drop are estimates too. The kit states no
antenna rules, so antennas were not judged. The DRC figures come from the
flow's KLayout deck on a sample of windows (79 of 392 in run 18's
sign-off), with the markers of the 17 rules that stock blocks also break
left out.

10. Changes since release 1.3
=============================

Release 1.4 is a new layout of the block from its sources, which hold
three repairs of release 1.3's RTL. The ports, the north-edge order, the
clocks and their constraints, the modes, the registers and the reset rules
are those of release 1.3. Every view must be taken again, because placement
and routing are new.

10.1 Behaviour at the ports
---------------------------

The table lists the cases in which release 1.4 behaves differently at the
ports. Each is a repair of release 1.3 (design review, findings 45 to 47),
and the last one also of release 1.2.

+------------------------------+------------------------------+------------------------------+
| Case                         | Release 1.3                  | Release 1.4                  |
+==============================+==============================+==============================+
| A delta frame ends with a    | The strip's last tile can be | Every tile of the completed  |
| stream error after a         | written coded against the    | strips is written as in a    |
| complete strip               | previous tile's reference.   | frame without the error.     |
+------------------------------+------------------------------+------------------------------+
| The lanes stall while lines  | Tile 0 can take a row of     | Every frame finishes, and    |
| 0 to 2 of a strip arrive     | tile 1, and the frame never  | tile 0 takes its own rows.   |
| (late write responses)       | finishes.                    |                              |
+------------------------------+------------------------------+------------------------------+
| A frame's ``tuser`` beat     | The frame is dropped too.    | The frame starts with the    |
| waits behind a dropped       |                              | armed descriptor.            |
| one-beat item                |                              |                              |
+------------------------------+------------------------------+------------------------------+

10.2 Layout
-----------

Release 1.4 was placed and routed anew from the same floorplan, so the
ports, their pins and the north-edge order are those of sections 4.1 and
4.2. Every port arc, clock latency and parasitic changed. The release 1.3
views were not compared with the new ones view by view. The table compares
the figures that the notes give for both releases.

========================================  ===============  ===============
Figure                                    Release 1.3      Release 1.4
========================================  ===============  ===============
core_clk mean arrival, SS / TT / FF       603 / 448 / 362  626 / 465 / 375
pclk mean arrival, SS / TT / FF           88 / 65 / 52     89 / 66 / 53
Farthest core_clk port register at SS     28.1 ps          42.9 ps
Hold in shift mode at FF                  +7.6 ps          +3.1 ps
Instances of the linked netlist           70,723           71,484
========================================  ===============  ===============

The chip must therefore balance its tree to release 1.4's latencies and
time its paths to the block on release 1.4's Liberty views.

11. Changes from release 1.2 to release 1.3
============================================

Release 1.3 is a new layout of the block from its sources, which hold
release 1.2's APB bridge and four repairs of the coding path. The ports,
the north-edge order, the clocks and their constraints, the modes, the
registers and the reset rules are those of release 1.2. Every view must be
taken again, because placement and routing are new.

11.1 Behaviour at the ports
---------------------------

The table lists the cases in which release 1.3 behaves differently at the
ports. Each is a repair of release 1.2 (design review, findings 40, 41 and
43).

+------------------------------+------------------------------+------------------------------+
| Case                         | Release 1.2                  | Release 1.3                  |
+==============================+==============================+==============================+
| A delta frame ends with a    | The frame never finishes.    | The frame finishes with      |
| stream error while its       | After an error in line 1 or  | DONE_INFO.error set, and the |
| reference reads are in       | 2 no port moves again until  | next frames are coded.       |
| flight                       | a core reset.                |                              |
+------------------------------+------------------------------+------------------------------+
| A read burst of an abandoned | It is offered once the burst | It is dropped, and no burst  |
| job waits behind another on  | ahead of it is taken.        | of the job is first offered  |
| the AR channel               |                              | after the abandon.           |
+------------------------------+------------------------------+------------------------------+
| Strips of one tile at eight  | 8 cycles a strip.            | 6 cycles a strip, within the |
| lanes                        |                              | 7 of the specification.      |
+------------------------------+------------------------------+------------------------------+

The released block has four lanes, so the last row applies only to a build
with ``LANES`` = 8.

11.2 Layout
-----------

Release 1.3 was placed and routed anew from the same floorplan, so the
ports, their pins and the north-edge order are those of sections 4.1 and
4.2. The pin order view of run 16 holds the 826 north-edge pins of the
table in section 4.2, group by group. Every port arc,
clock latency and parasitic changed. The release 1.2 views were not
compared with the new ones view by view, because release 1.2's views are
not on the machine that made release 1.3. The table compares the figures
that the notes give for both releases.

========================================  ===============  ===============
Figure                                    Release 1.2      Release 1.3
========================================  ===============  ===============
core_clk mean arrival, SS / TT / FF       582 / 432 / 349  603 / 448 / 362
pclk mean arrival, SS / TT / FF           92 / 68 / 55     88 / 65 / 52
Farthest core_clk port register at SS     38.1 ps          28.1 ps
Hold in shift mode at FF                  +2.1 ps          +7.6 ps
Instances of the linked netlist           70,101           70,723
========================================  ===============  ===============

The chip must therefore balance its tree to release 1.3's latencies and
time its paths to the block on release 1.3's Liberty views.

12. Changes from release 1.1 to release 1.2
============================================

Release 1.2 is compared with release 1.1 view by view. A figure of 0.0 means
that the two views agree.

12.1 Ports and north-edge order
-------------------------------

The netlist declares 61 ports (950 bits) in release 1.2 against 61 (950
bits) in release 1.1, and the north-edge order holds 826 pins against 826.
The port list is identical line by line.
The north-edge order is identical line by line.

12.2 Port timing
----------------

The tables give, for each port group, the largest change of any value of the
Liberty view's timing arcs at the corner, with the arc where it occurs. Arcs
that exist in one release only are counted as added or removed.

At SS:

=========================  =====  ===========  ===============  ============  =====================================================
Group                      Ports  Arcs         Added / removed  Largest (ps)  Arc
=========================  =====  ===========  ===============  ============  =====================================================
``s_axis_*``               136    544 / 544    0 / 0            -0.0          s_axis_tdest[1] core_clk setup_rising rise_constraint
``m_ref_*``                328    1172 / 1172  0 / 0            +0.0          m_ref_rready core_clk rising_edge cell_fall
``m_out_*``                362    1184 / 1184  0 / 0            +0.0          m_out_wvalid core_clk rising_edge cell_fall
``apb_*``                  85     332 / 332    0 / 0            -59.3         apb_psel pclk setup_rising fall_constraint
``scan_*``, ``test_mode``  34     128 / 128    0 / 0            +87.9         scan_out[6] core_clk rising_edge cell_rise
clocks, resets, ``irq``    5      16 / 16      0 / 0            +29.0         irq pclk rising_edge cell_rise
=========================  =====  ===========  ===============  ============  =====================================================

At TT:

=========================  =====  ===========  ===============  ============  ====================================================
Group                      Ports  Arcs         Added / removed  Largest (ps)  Arc
=========================  =====  ===========  ===============  ============  ====================================================
``s_axis_*``               136    544 / 544    0 / 0            +0.0          s_axis_tdest[1] core_clk hold_rising rise_constraint
``m_ref_*``                328    1172 / 1172  0 / 0            +0.0          m_ref_rready core_clk rising_edge cell_fall
``m_out_*``                362    1184 / 1184  0 / 0            +0.0          m_out_bready core_clk rising_edge cell_fall
``apb_*``                  85     332 / 332    0 / 0            -41.2         apb_psel pclk setup_rising fall_constraint
``scan_*``, ``test_mode``  34     128 / 128    0 / 0            +56.0         scan_out[6] core_clk rising_edge cell_rise
clocks, resets, ``irq``    5      16 / 16      0 / 0            +20.1         irq pclk rising_edge cell_rise
=========================  =====  ===========  ===============  ============  ====================================================

At FF:

=========================  =====  ===========  ===============  ============  =====================================================
Group                      Ports  Arcs         Added / removed  Largest (ps)  Arc
=========================  =====  ===========  ===============  ============  =====================================================
``s_axis_*``               136    544 / 544    0 / 0            -0.0          s_axis_tdest[1] core_clk setup_rising fall_constraint
``m_ref_*``                328    1172 / 1172  0 / 0            +0.0          m_ref_rready core_clk rising_edge cell_fall
``m_out_*``                362    1184 / 1184  0 / 0            +0.0          m_out_awvalid core_clk rising_edge cell_fall
``apb_*``                  85     332 / 332    0 / 0            -32.5         apb_psel pclk setup_rising fall_constraint
``scan_*``, ``test_mode``  34     128 / 128    0 / 0            +38.7         scan_out[6] core_clk rising_edge cell_rise
clocks, resets, ``irq``    5      16 / 16      0 / 0            +15.5         irq pclk rising_edge cell_rise
=========================  =====  ===========  ===============  ============  =====================================================

12.3 Clock latency
------------------

The mean clock arrival is the figure against which the port budgets count.
It was computed by OpenSTA from each release's netlist, SPEF and functional
SDC, with mean_clock_arrival of the sign-off's SDC procedures, because the
views do not carry it as a number. The Liberty views' clock tree paths give
the arrival at the earliest and the latest register. The table gives both,
in ps.

========  ======  ========  ========  ======  ==============  ==============
Clock     Corner  Mean 1.1  Mean 1.2  Change  Tree path 1.1   Tree path 1.2
========  ======  ========  ========  ======  ==============  ==============
core_clk  SS      582.3     582.3     +0.1    462.6 to 621.6  462.6 to 621.6
core_clk  TT      432.3     432.4     +0.1    342.3 to 467.9  342.3 to 467.9
core_clk  FF      348.8     348.9     +0.0    275.4 to 381.0  275.4 to 381.4
pclk      SS      89.1      92.3      +3.3    60.8 to 79.5    63.8 to 84.8
pclk      TT      66.2      68.4      +2.2    47.1 to 63.5    49.3 to 67.6
pclk      FF      53.5      55.2      +1.7    39.4 to 54.5    41.1 to 58.2
========  ======  ========  ========  ======  ==============  ==============

12.4 Scan chains
----------------

Each chain is followed in the netlist from ``scan_in[i]`` through the SI
pins of its scan flip-flops to ``scan_out[i]``. The table gives the lengths.

=====  =========  =========  ======
Chain  Flops 1.1  Flops 1.2  Change
=====  =========  =========  ======
0      756        756        +0
1      756        756        +0
2      756        756        +0
3      756        756        +0
4      756        756        +0
5      756        756        +0
6      756        755        -1
7      756        755        -1
8      756        755        -1
9      756        756        +0
10     756        756        +0
11     755        755        +0
12     755        755        +0
13     755        755        +0
14     755        755        +0
15     103        98         -5
=====  =========  =========  ======

12.5 APB, reset and clock rules
-------------------------------

The table lists the rules of the APB slave, the resets and the clocks that
the ECO changes or leaves open.

+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| Area   | Rule                         | Release 1.1                  | Release 1.2                  | Source                       |
+========+==============================+==============================+==============================+==============================+
| APB    | Core reset seen by the APB   | A core-in-reset flag, set by | A core live flag, cleared by | APB bridge RTL of each       |
|        | side                         | the reset and held until the | the reset and set again only | release (fbc_apb_bridge)     |
|        |                              | APB side has seen it, ends a | after the core has copied    |                              |
|        |                              | pending access with pslverr. | the request toggle for a new |                              |
|        |                              |                              | align toggle, ends a pending |                              |
|        |                              |                              | access with pslverr. Such an |                              |
|        |                              |                              | access is never performed    |                              |
|        |                              |                              | after the realignment.       |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| APB    | Read data of an answered     | Taken two pclk cycles after  | Taken one pclk cycle after   | APB bridge RTL of each       |
|        | access                       | the acknowledge last         | the acknowledge is seen,     | release (fbc_apb_bridge)     |
|        |                              | changed, with the            | without a second check. The  |                              |
|        |                              | acknowledge checked again in | held read data has no reset, |                              |
|        |                              | the settle cycle.            | so a core reset in that      |                              |
|        |                              |                              | cycle does not change it.    |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| Resets | Power-up order               | core_rst_n stays asserted    | Both reset inputs must be    | Run record of the crossing   |
|        |                              | until presetn has been       | asserted from power-up, with | proofs of the APB bridge     |
|        |                              | asserted for at least four   | both clocks running, and     |                              |
|        |                              | pclk cycles.                 | neither may be released      |                              |
|        |                              |                              | until presetn has been       |                              |
|        |                              |                              | asserted for four pclk       |                              |
|        |                              |                              | cycles and core_rst_n for    |                              |
|        |                              |                              | four core_clk cycles. Either |                              |
|        |                              |                              | may then be released first.  |                              |
|        |                              |                              | The crossing proof covers    |                              |
|        |                              |                              | every check under this rule  |                              |
|        |                              |                              | and fails when either input  |                              |
|        |                              |                              | is released earlier.         |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| Resets | Spacing of core resets       | At least four pclk cycles,   | None. The crossing proof     | Run record of the crossing   |
|        |                              | from a trace of the          | covers every sequence of     | proofs of the APB bridge     |
|        |                              | late-synchronizer proof of   | core and APB resets that     |                              |
|        |                              | the 1.1 bridge.              | follows the power-up order,  |                              |
|        |                              |                              | with pulses of at least four |                              |
|        |                              |                              | edges of their own clock,    |                              |
|        |                              |                              | for all eight port checks    |                              |
|        |                              |                              | and the four bound checks.   |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| Clocks | Crossing registers           | pclk: request toggle, resync | pclk: request toggle and     | APB bridge RTL of each       |
|        |                              | request and seen flag.       | align toggle. core_clk:      | release, and the crossing    |
|        |                              | core_clk: acknowledge        | acknowledge toggle, align    | section of the block         |
|        |                              | toggle, resync answer and    | echo and core live flag.     | constraints                  |
|        |                              | core-in-reset flag.          | Every register path between  |                              |
|        |                              |                              | the clocks keeps its 909 ps  |                              |
|        |                              |                              | bound.                       |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+
| Clocks | Clock ratio covered by the   | Every pclk no faster than    | Any ratio in either          | Run records of the crossing  |
|        | bridge proof                 | core_clk, with synchronizers | direction, with late         | proofs and of the bridge     |
|        |                              | that resolve in exactly two  | synchronizers, for all eight | bench                        |
|        |                              | cycles.                      | port checks and the four     |                              |
|        |                              |                              | bound checks. The bridge     |                              |
|        |                              |                              | bench passes at core_clk 909 |                              |
|        |                              |                              | ps, 16 ns and 40 ns against  |                              |
|        |                              |                              | pclk 10 ns, and 909 ps       |                              |
|        |                              |                              | against pclk 50 ns.          |                              |
+--------+------------------------------+------------------------------+------------------------------+------------------------------+

