# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Release 1.4, run 18's ECO database: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by flow/picture.tcl (`make picture`), here from run
18's ECO database, the released layout of release 1.4.

## Targets and results

The table compares the targets of the specification with the figures of
run 18 (`runs/flow_run18.rst`), the layout of release 1.4. Run 18 took the
flow from synthesis to the views and power analysis on a clean checkout
of commit 9ec3bc8 into an empty build folder, on 8 threads, with the ECO
stages of commit 2ee90fc and the ECO setup stage of commit 4d00392.
Sign-off figures come from `make signoff-block SIGNOFF_ARGS=--record` on
that database in a clean checkout of commit 4d00392, recorded in
`runs/signoff.csv`. Run numbers refer to the run table in `runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +3.6 ps, TNS 0 (`s_axis_tdata[58]` into `u_tile_former.row_data[58]`); +25.6 ps on output paths | sign-off slack, run 18 |
| Hold, func, at SS / TT / FF | slack >= 0 | +9.1 / +13.1 / +5.1 ps | sign-off slack, run 18 |
| Hold, shift, at SS / TT / FF | slack >= 0 | +7.1 / +11.1 / +3.1 ps (`m_out_wready` into `u_writer.w_head_next[1]`) | sign-off slack, run 18 |
| Port register skew | within 5% of the period (45.45 ps) | 42.9 ps at SS, 31.5 ps at TT, 25.1 ps at FF, 0 of 2,020 over | sign-off clocks, run 18 |
| Clock pin slew at TT | <= 60 ps | 31.4 ps | sign-off clocks, run 18 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals |
| Cells (plan 70,000 routed, ceiling 100,000) | <= 100,000 | 65,292 synthesized, 71,470 routed | flow summaries, run 18 |
| Die, frozen outline | 38,519 to 38,521 um2, 2:1 | 277.56 x 138.78 um, 38,520 um2 | sign-off goals and placement |
| Starting utilization | measured | 52.9% with taps | floorplan check, run 18 |
| Routed utilization | | 55.4% with taps | sign-off placement, run 18 |
| Routing, DRC, LVS | clean | pass: 0 opens, shorts and rule violations; DRC on 79 of 392 windows | sign-off, run 18 |
| Antennas | | not judged: the kit states no antenna rules | sign-off antenna |
| Static IR drop | <= 3% per rail | 1.83% VDD (12.8 mV), 1.19% VSS | sign-off ir, run 18 |
| Power, workload at 909 ps | | 71.3 mW | sign-off power, run 18 |
| SLVT share | <= 35% | 2.1% | Vt mix check, run 18 |
| Coverage | 90% lines and branches | 98.6% lines, 97.9% branches | sign-off coverage, run 18 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 in the recording run (28 in the first sign-off and in the release run, see below), 20 of 20 | sign-off mutants, run 18 |
| Equivalence, gate simulation, crossings, RTL match | pass | pass | sign-off, run 18 |
| `make signoff` time | 4.5 h (closure aim) | not timed as one run (see the weaknesses below) | run 18 |

That run read SIGNOFF PASS with 28 groups passed, and the project's own
checks passed beside it (floorplan, scan shift, four-state reset, strip
read depth, Vt mix and the views' link at SS, TT and FF).
The release run, `signoff run signoff/fbc.toml --release --out
build/signoff_release18` on the same database in a clean checkout of
commit 0fc3863, read SIGNOFF PASS with 29 groups passed and the record check at
21 of 21 figures, in 11 min 54 s.

Run 19 (`runs/flow_run19.rst`) rebuilt the layout into an empty build
folder from commit 9e0449d, which holds run 18's inputs, and repeated
every stage's figures exactly. `make signoff-block SIGNOFF_ARGS=--record`
on it, in a clean checkout of commit d63a2d6 with the bench's new
`discard_follow` run, read SIGNOFF PASS with 28 groups passed and the
same recorded figures, and the project's own checks passed beside it.
The release run on it, `signoff run signoff/fbc.toml --release --out
build/signoff_release19` in a clean checkout of commit 461a2bb, read
SIGNOFF PASS with 29 groups passed and the record check at 21 of 21
figures, in 13 min 29 s.

## Status

Release 1.4 is declared by this README and signed off. It is run 18's
ECO database (`build/fbc_eco/6_final.odb` and its GDS), laid out from the
sources of this commit, which `make signoff` rebuilds (run 19 did so
exactly). Its hand-off views
are in `build/fbc_eco/views`, linked at SS, TT and FF (71,484 instances,
950 ports). The integration notes, section 10, list the changes since
release 1.3. Release 1.3 is run 16's database, built at commit e2209ed,
and releases 1.1 and 1.2 are built at commit 8a293c5 (section Releases
below). signoff/pending is empty.

The RTL was frozen at commit 2aa1f2f
(`runs/rtl_freeze.rst`), and each change since has a reason from a report,
a review finding or a failing test: the fetcher's R skid buffer (commit
265e2c7), release 1.2's bridge, release 1.3's repairs and release 1.4's.

Known weaknesses, each also in the run records or the design review:

* Release 1.4 was not timed as one `make signoff` from a clean checkout.
  Run 19 took the flow from an empty build folder to the views and power
  analysis in 2 h 56 min, with the ECO cleanup's full reroute (38 min),
  and its sign-off took 12 min 43 s. The bridge proofs (80 min on 4 jobs)
  ran after the sign-off, not beside the flow. The sum is inside the 4.5-hour aim on this
  machine but was not measured in one run.
* The timing ECO's incremental route leaves router markers (66 in run 18,
  after one stop on a pin without an access point, DRT-1231), so
  `flow/eco_clean.tcl` destroys every signal net's wires and routes the
  block again from the ECO's guides (0 violations in 38 min in run 18).
  The cause of the markers and of the DRT-1231 stops is not traced.
* The reroute moves port register clocks and short paths against the
  ECO's own reading: in run 18 the writer's response registers went from
  +38.7 ps to +54.6 ps of the mean at SS, and one input path missed hold
  by 3.3 ps at FF in shift mode. `flow/eco_setup.tcl` mends both by Vt
  swaps in place (2 clock buffers for skew, 11 cells for hold), and its
  own extraction read that hold 2 ps better than sign-off, which its
  6 ps aim covers.
* `flow/finish.tcl` reads the constraints before the SPEF and so picks
  another reference register for the port budgets than sign-off does
  (design review, finding 39); its summary read setup at -29.7 ps in run
  18, where the ECO, reading the SPEF first, read -22.9 ps.
* The bridge's rated proof task (rated clocks under a weaker power-up
  rule than the integration notes give) is undecided at its 80-minute
  time-out, so `make signoff` ends with status 2 on that account too.
  Every other crossing task gave its expected result, and rated timed
  out again (`make bridge-proofs PROOF_JOBS=4` in the checkout of commit
  d63a2d6 after run 19's sign-off, 1 h 20 min).
* The sign-off's mutant draw caught 29 of 30 in run 18's recording
  sign-off and 28 of 30 in its first sign-off, in the release run and in
  run 19's sign-off and release run (20 of 20 in control each time).
  `align_q` inverted where a core reset ends a pending access delays the
  realignment by one pclk cycle and fails no port check, so the top-level
  bench, which may not reach inside the design, does not catch it; the
  realignment check (`realign_check.sv`) catches it in both bridge benches
  and in the bounded crossing check. The mode select's `rs_delta_sum[2]`
  mutant counts as a survivor in some runs and not in others: its
  equivalence proof needs 16.5 to 17.8 s alone against the sign-off's 20
  CPU-second limit (`runs/flow_run15.rst`, section 6).
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
* The flow repairs hold at FF alone, and the ECO mends SS and TT on the
  extracted parasitics.
* The detailed route's first iteration leaves about 23,000 violations,
  most on M2, which were not traced to cells or areas. The route took 57
  minutes on 8 threads in run 18, 28.9 GB at its peak.
* The cell count is 71,470 routed against the plan's first
  estimate of about 50,000 at four lanes, the fewest that the block allows
  (`runs/lanes.rst`); the specification now plans 70,000.
* The integration notes compare release 1.4 with release 1.3 from the
  figures recorded for release 1.3, not view by view.
* The stream source fails a frame behind discarded beats whose start is
  not granted at once (no descriptor armed, no writer context free, or
  STOP set) when `tready` stays low from its fourth beat, which Ports and
  Registers section 3.3 allows, and it does not check that such a frame's
  `tuser` beat is taken at once. No run reaches the first case.
* The `error_strip` cases with slow write responses and the error on a
  later beat of lines 0 to 2 did not fail on release 1.3's RTL, and the
  `narrow_stall` frames 24 and 32 pixels wide seldom stall at four lanes,
  so those cases check the repairs less than the others.

## Releases

The table gives each release and what it changed.

| Release | Layout | Change | Built at |
|---|---|---|---|
| 1.0 | run 11 | first sign-off | commit f07ec16, `make signoff` (run 12 rebuilt it exactly) |
| 1.1 | run 13, timing ECO on run 12's routed block | port-clock and hold buffers of the extracted parasitics | commit 8a293c5, `make signoff` |
| 1.2 | runs 14 and 15, bridge ECO on release 1.1's database | APB bridge crossing redesigned (specification, section 3.3.1) | commit 8a293c5, `make signoff` |
| 1.3 | run 16, new layout from RTL | release 1.2's bridge in the sources, the RTL repairs of design review findings 40, 41 and 43, the timing ECO and views reading the SPEF first, and two ECO stages after the timing ECO | commit e2209ed, `make signoff` |
| 1.4 | run 18, new layout from RTL | the RTL repairs of design review findings 45 to 47, synthesis without its FSM pass (finding 44), the ECO cleanup's full reroute, and port skew and hold mended by Vt swaps in the ECO setup stage | this commit, `make signoff` |

Release 1.4 is laid out from the sources, not by an ECO on release 1.3,
because its repairs change the tile former and the residual lanes, and
because release 1.3's database failed the RTL match that the new synthesis
mends. Release 1.3's flow differs from this commit's in synthesis (its FSM
pass) and in the ECO's cleanup and setup stages, and runs at commit
e2209ed. The sources now hold the patched bridge, its
benches and its crossing proofs directly. Release 1.2's ECO is kept in the
tree, outside the build and CI: its patch and scripts (`eco/`,
`flow/eco_bridge.tcl`, `flow/eco_bridge.mk`, `signoff/fbc_eco12.toml`,
`signoff/fbc_eco12_frozen.toml`, `scripts/report_handoff_delta.py`,
`scripts/report_rerouted_nets.py`) apply to release 1.1's sources and run at
commit 8a293c5, where `make signoff` rebuilds releases 1.1 and 1.2 in about
4 h 11 min (run 15). Release 1.1's own bridge proofs (`resync.sby`,
`late_sync.sby` in `tests/unit/control`) name release 1.1's bridge signals
and run at that commit too.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks the committed test cases
against their generator, runs the unit benches (with the APB bridge's
benches at four clock ratios and its bounded crossing proofs), runs the
top-level bench's eight-lane runs (`make bench-lanes8`), runs `signoff` on
the function groups (lock, design, bench, coverage, mutants) and the
four-state reset check on the RTL, takes the flow through global placement
with the floorplan check, runs `signoff --early` on that database, and runs
the project's own checks and their bad-input tests. After the kit is set
up, the sources' checks and the layout's run in two lanes side by side.
On a clean clone of commit 59f3342 with an empty HOME and `NUM_CORES=4`
on this machine, `.ci/run` passed in 12 min 48 s, within CI's 20-minute
aim. On commit 2ee90fc it passed in 12 min 56 s, beside run 18's detailed
route on 8 threads, on commit 56a2a0b, release 1.4's, in 12 min 14 s,
and on commit d63a2d6, with the `discard_follow` run, in 12 min 44 s,
beside run 19's clock tree and global route.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
scripted timing ECO (`make eco`, on a copy of the routed block in
`build/fbc_eco`: delay buffers ahead of early port branches and on
single early port registers, Vt swaps in place for setup, hold buffers at
every corner), two stages after it (`flow/eco_clean.tcl` reroutes every
signal net from the ECO's guides when the ECO's route leaves markers, and
`flow/eco_setup.tcl` mends setup, slew, port register skew and hold on
the rerouted wires by Vt swaps in place), then the whole sign-off and the project's own checks on
the ECO's layout, the one to be signed off, with the APB bridge's crossing
proofs beside it (`make bridge-proofs`, about 80 minutes on 4 jobs, set by
the rated task's time-out). `make views` writes the hand-off
views of that block under `build/fbc_eco/views/`: Liberty at SS, TT and FF (one session a corner, from
the constraints without set_driving_cell), SDC by mode, SPEF, the abstract
LEF, the netlist, the GDS, the routed database, the north-edge pin order
and the kit set-up script `flow/kit_setup.sh`. `make link-views` links
them as the chip would, one session a corner. `make report-repair`,
`make report-placement` and `make estimate-gap` report the repair cells by
class, the units against the floorplan plan and the gap between the
stages' estimates and extraction. Stages are keyed on the content of
their inputs, so an unchanged stage is not rerun. Synthesis runs in two
Yosys sessions, so that the netlist repeats exactly (`runs/synth_repeat.rst`),
and the OpenROAD stages run on a fixed thread count (`NUM_CORES`, 8 by
default). The detailed route and the ECO need about 30 and 35 GB of memory
on 8 threads. `make clock-path` compares the stages of named clock paths
between the placement estimate and extraction. `LANES` defaults to the
top's parameter (4). `tests/run_bench.sh` runs the top-level bench at four
lanes, and `LANES=8 tests/run_bench.sh` at eight, from a copy of the top
with its default changed, because the sign-off's bench may not set the
design's parameters.

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with read_slang, SymbiYosys with the Yices solver, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The kit
set-up script `flow/kit_setup.sh` builds the macro set under `build/kit`
without `fakeram_256x128`, which the SRAM release withdraws.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of kit cells |
| `model/` | Python reference model of the coding |
| `tests/` | case generator and cases, unit benches and proofs, tests of the checks |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `eco/` | release 1.2's bridge ECO, kept outside the build |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, port and register behaviour, integration notes, design review |
| `runs/` | run table, run records, layout picture, sign-off figures |
