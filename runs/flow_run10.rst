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
30.8 GB peak; utilization 57.7%. Run 10 stopped after the detailed route.
Its finishing stage (extraction, GDS), the ECO and the sign-off ran
afterwards on the same build folder, and section "ECO and sign-off, first
try" gives their figures.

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

ECO and sign-off, first try
===========================

The finish stage (277 s) wrote run 10's final database and SPEF, and
``make eco views power`` then ran the ECO of commit 93dc36e on it. On the
extracted parasitics the routed block read setup -29.7 ps (TNS -63.0 ps) at
SS and hold -18.3 ps at FF, against -7.8 ps and +10.0 ps at global route.
The ECO put 329 BUFx2 on the clock pins of port registers more than 44 ps
ahead of the mean arrival (the writer's W ring registers, -44 to -57 ps,
and ``u_writer.gather_q``), swapped 8 cells to a faster Vt, and put
buffers on 84 hold endpoints under 10 ps, after which its estimate read
setup +5.6 ps and hold +9.2 ps. The ECO took 6,130 s at a peak of 33.2 GB.

The router's incremental route did not converge. It stood at 411 markers
from its fourth iteration to its sixty-fourth, mostly shorts and end-of-line
spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      9      0      7      0      3      0      0
   EOL                  8      0     10      0      2      0      0      0      0      0
   Metal Spacing       11      0     17      0      1      0      0      0      2      1
   Short               70      3     66      2     33      2     17      2     11      1
   eolKeepOut          66      0     40      0     27      0      0      0      0      0

The markers gather where the ECO worked. 89 of them name the two enable
nets of the fetcher's R beat register (77 and 37 pins, the AO221 loads of
``m_ref_rvalid``) below the north port band at x 40 to 60 um, and most of
the rest the writer's clock nets at x 200 to 240 um, where the port-clock
buffers went in. The Vt swaps are not the cause: the kit's three flavours
of AO221x1 and BUFx2 have the same pin and obstruction shapes.

A whole ``signoff run signoff/fbc.toml --out build/signoff_run10`` (not
recorded) on this database read SIGNOFF FAIL with 27 checks passed and two
failed:

=====================================  ==============================================
Item                                   Figure
=====================================  ==============================================
Setup, func, SS                        +11.0 ps (``m_out_awready`` to the writer)
Hold, FF, func / shift                 +5.8 ps / +3.8 ps (``m_ref_rdata[222]``)
Port register skew, core_clk, SS       58.5 ps at ``u_writer.gather_q[234]``, 2 of
                                       2,017 over 45.45 ps (failed)
Port register skew, core_clk, TT / FF  48.1 ps (failed) / 41.0 ps
Routing                                0 opens, 0 shorts, 0 rule violations
DRC                                    0 beyond the 17 rules that stock blocks break
                                       (43,668 markers there), 79 of 392 windows
Static IR drop                         1.76% VDD (12.3 mV), 1.40% VSS (9.8 mV)
Power, TT, workload                    70.5 mW (macros 51.5 mW)
Mutants                                29 of 30 (1 proved equivalent), 19 of 20
                                       (1 set aside by the check's rule)
Coverage                               98.6% lines, 97.8% branches
Record                                 failed: ``die_aspect`` was not yet in
                                       runs/signoff.csv (``--record`` writes it)
=====================================  ==============================================

The sign-off's routing and DRC checks did not report the router's 411
markers. Which of the two readings holds was not settled, so the markers
stand as an open item of the ECO. The early register missed the bound
because the ECO gave every early port register one buffer of about 19 ps
whatever its offset: ``gather_q[234]`` went from -77.6 to
-58.5 ps. The ECO now strings one buffer per 15 ps beyond the tree's 30 ps
aim.

Run time
========

The detailed route of run 10 took 176 minutes of its 189. Its first three
iterations took 45, 61 and 38 minutes, from 25,070 markers to 4,119 and
3,267, and the rest 32 minutes. The first iteration's markers were mostly
M2 end-of-line keep-outs (7,741), rechecks (4,241) and shorts (1,546).
Where they lay was not mapped. Pin access took 9 minutes. The router held 26 to
30 GB throughout on 8 threads, with 182,601 instances, of which about
98,000 are tap, fill and decap cells, the last two placed ahead of routing. The global-route
stage took 101 minutes, most of it in the setup repair, which ran 1,200
iterations over 1,221 endpoints under its 25 ps margin, and in the hold
repair over 8,040 endpoints under 20 ps. Neither the fill ahead of routing
nor the router's settings were changed for run 10.
