.. ===========================================================================
.. rtl_freeze.rst  RTL freeze of the block
.. ===========================================================================

==========
RTL Freeze
==========

The RTL is frozen at commit 2aa1f2f, the last change that the flow runs
called for: the writer's W channel became a three-word ring with a
registered head select, so that ``m_out_wready`` reaches only the head
pointer and the count. The whole sign-off of run 6 had found setup at SS
missed by 30.9 ps on 238 endpoints, all from ``m_out_wready`` into the 256
data registers of the old W output register, which that input enabled.
The testbench figures did not move (10.977 cycles per tile, ingest latency
9 cycles, all eleven runs pass), and sign-off's lock, design, bench,
coverage and mutants groups pass on the frozen RTL.

Outline of the frozen design, from the floorplan report of run 7 (the flow
of the frozen RTL, ``flow/floorplan.tcl``):

===============================  ==========================
Item                             Value
===============================  ==========================
Commit of the frozen RTL         2aa1f2f
LANES                            4
Synthesized cells                64,161 (11,466 flops)
Die outline                      277.56 x 138.78 um (2:1)
die_area_um2                     38,520
Core                             273.24 x 134.46 um, 36,740 um2
Starting utilization             52.0% (52.4% with taps)
Macros                           14 x fakeram_256x64
===============================  ==========================

From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message and in a run record.

The table lists the RTL changes since the freeze.

=========  =================================================  ===============
Commit     Change and reason                                  Record
=========  =================================================  ===============
265e2c7    R skid buffer enable taken off ``m_ref_rvalid``;   rtl_r_skid.rst
           setup missed at global route in runs 8 and 10
=========  =================================================  ===============
