.. ===========================================================================
.. flow_run10.rst  Run 10, the committed flow from synthesis to sign-off
.. ===========================================================================

==============================================
Run 10: the Committed Flow from a Clean Build
==============================================

Why run 10
==========

Run 7's netlist cannot be rebuilt (see the record of the synthesis
repeatability), so the signed-off layout of run 7 is not what the committed
flow gives. Run 10 is the flow of commit 15ef309 from synthesis to GDS, on
an empty build folder, on 8 threads: ``make finish NUM_CORES=8``, then the
ECO (``make eco``) and the whole sign-off of its layout. A first start of
run 10 was cut off in detailed routing when its machine stopped; the run
below started again from an empty build folder on a new machine.

Stages
======

=====================  ==========  ==========  ==========  =========
Stage                  Setup WNS   Setup TNS   Hold WNS    Cells
                       SS (ps)     SS (ps)     FF (ps)
=====================  ==========  ==========  ==========  =========
synthesis              n/a         n/a         n/a         64,046
placement              +0.8        0.0         -10.4       64,234
clock tree             -19.0       -37.0       +7.8        76,181
global route           -7.8        -15.2       +10.0       83,732
=====================  ==========  ==========  ==========  =========

The netlist is the same as in the first start and in the CI run on a clean
clone (SHA-256 beginning ea01bfbc), and placement and the clock tree gave
the same figures in both starts. The global route did not: the first
start read -9.2 ps (TNS -17.9 ps) and 83,736 cells, this one -7.8 ps and
83,732. The global-route stage's repairs do not repeat exactly from run to
run on 8 threads; the stages before it do.

The global route's worst paths are run 8's: ``m_ref_rvalid`` into the
fetcher's 256-bit R beat register (``u_ref_fetch.beat_data[64]`` and
``[80]``). The enable's BUFx12f drives the 256 multiplexers, the AO221x1
behind it takes 113 ps, and the hold repair's BUFx2 on the D pin another
49 ps. Timing was near enough to start the detailed route, which the flow
refuses beyond its limit. Global route: no congested gcell; the hold
repair reached 8,040 endpoints under its 20 ps margin. Clock tree 13
minutes, global route with its repairs 101 minutes.

Detailed route: 0 violations after eight iterations (25,070, 4,119, 150 and
18 after the first, second, fourth and fifth), fully routed, 189 minutes,
30.8 GB peak; utilization 57.7%. The finishing stage (extraction, GDS) and
the ECO were not run before the session ended, so run 10 has no extracted
slack and no sign-off yet.

The ECO's Vt swap
=================

The ECO (flow/eco.tcl, commit d007bcf) now mends a setup miss without new
wiring. On the extracted parasitics, after the port-clock buffers, every
logic cell on a path under 3 ps at SS moves one Vt step faster in place
(``swapMaster``: RVT to LVT, LVT to SLVT), round after round until no path
is under the margin or no cell on them can step further. Registers, clock
gates, macros and the launching clock's buffers keep their cells, and so
does a cell with less than 14 ps of hold at FF on its output (the hold
margin and 4 ps), since a faster cell shortens the short paths through it
too. The swap runs again after the hold buffers, whose load slows their
drivers. The kit's three flavours of a cell have the same pins (their
abstracts differ only in the implant layers), so the ECO's net signature
names a cell without its Vt: a swapped cell keeps its place and its wires,
and none of its nets is rerouted. The hold margin of the ECO's buffers is
now 10 ps instead of 6: run 7's sign-off read 0.7 ps of hold in shift mode
on an ``m_ref_rdata`` path that the ECO's estimate, with a margin of 6 ps,
had left alone.

The ECO's edit stage was tried on run 10's global-route database, with the
database read instead of a final one and the parasitics estimated instead
of read from SPEF, up to the incremental global route (a copy of the script
outside the repository):

======================================  =========  =========  =========
Step, global-route parasitics           Setup WNS  Setup TNS  Hold WNS
                                        SS (ps)    SS (ps)    FF (ps)
======================================  =========  =========  =========
start                                   -7.8       -15.2      +10.0
2 port-clock buffers, 18 Vt swaps       +5.2       0.0        +10.0
0 hold endpoints under 10 ps            +5.2       0.0        +10.0
======================================  =========  =========  =========

Four nets were marked for rerouting, the two port-clock buffers' nets and
their drivers'; the 18 swapped cells marked none. The same try with
placement parasitics (setup -12.6 ps, hold -72.1 ps, neither the flow's
own estimate at this stage) swapped 116 cells before and 36 after 1,333
hold buffers, and ended at +4.0 ps; it shows the rounds at work, not the
ECO's result.

With global-route parasitics, ``insert_buffer`` stopped the try with a
floating-point exception inside the detailed placer (``legalCellPos``,
``pointOffMacro``), twice, before any buffer was in; with placement
parasitics it did not. A ``detailed_placement`` ahead of the edits, in the
try only, let it through. The ECO itself reads SPEF, as run 7's did, where
``insert_buffer`` placed 99 buffers without it.
