# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Release 1.3, run 16's ECO database: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by flow/picture.tcl (`make picture`), here from run
16's ECO database, the released layout of release 1.3.

## Targets and results

The table compares the targets of the specification with the figures of
run 16 (`runs/flow_run16.rst`), the new layout of release 1.3. Run 16 took
the flow from synthesis to the timing ECO, views and power analysis on a
clean checkout of commit 1f547f2 into an empty build folder, on 8
threads, and its three ECO stages from commit e2209ed. Sign-off figures come from `signoff run signoff/fbc.toml --record`
on that database in a clean checkout of commit e2209ed, recorded in
`runs/signoff.csv`. Run numbers refer to the run table in `runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +4.0 ps, TNS 0 (`u_writer.w_head_next[1]` into `m_out_wdata[160]`); +11.4 ps between registers | sign-off slack, run 16 |
| Hold, func, at SS / TT / FF | slack >= 0 | +16.0 / +10.5 / +9.6 ps | sign-off slack, run 16 |
| Hold, shift, at SS / TT / FF | slack >= 0 | +14.0 / +8.5 / +7.6 ps (`u_tile_former.skid_q[245]` into the scan input of `u_tile_former.head_data[112]`) | sign-off slack, run 16 |
| Port register skew | within 5% of the period (45.45 ps) | 28.1 ps at SS, 24.6 ps at TT, 26.8 ps at FF, 0 of 2,022 over | sign-off clocks, run 16 |
| Clock pin slew at TT | <= 60 ps | 32.3 ps | sign-off clocks, run 16 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals |
| Cells (plan 70,000 routed, ceiling 100,000) | <= 100,000 | 64,704 synthesized, 70,709 routed | flow summaries, run 16 |
| Die, frozen outline | 38,519 to 38,521 um2, 2:1 | 277.56 x 138.78 um, 38,520 um2 | sign-off goals and placement |
| Starting utilization | measured | 52.7% with taps | floorplan check, run 16 |
| Routed utilization | | 55.7% with taps | ECO finishing summary, run 16 |
| Routing, DRC, LVS | clean | pass: 0 opens, shorts and rule violations; DRC on 79 of 392 windows | sign-off, run 16 |
| Antennas | | not judged: the kit states no antenna rules | sign-off antenna |
| Static IR drop | <= 3% per rail | 1.48% VDD (10.4 mV) | sign-off ir, run 16 |
| Power, workload at 909 ps | | 71.2 mW | sign-off power, run 16 |
| SLVT share | <= 35% | 2.2% | sign-off and Vt mix check, run 16 |
| Coverage | 90% lines and branches | 98.5% lines, 97.8% branches | sign-off coverage, run 16 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 (28 in the second run, see below), 20 of 20 | sign-off mutants, run 16 |
| Equivalence, gate simulation, crossings | pass | pass | sign-off, run 16 |
| RTL match | pass | fail: 91 of 11,755 registers of the APB bridge differ (signoff/pending, design review finding 44) | sign-off rtl, run 16 |
| `make signoff` time | 4.5 h (closure aim) | not timed as one run (see the weaknesses below) | run 16 |

That run read SIGNOFF FAIL with 27 groups passed and one failed, the RTL
match (design review, finding 44), which now stands in `signoff/pending`.
With that row, `signoff run signoff/fbc.toml --out build/signoff_open16`
on the same database read SIGNOFF OPEN with 28 checks passed, the RTL
match open and the record check at 21 of 21 figures. No release run
(`--release`) was made, because an open item fails it.

## Status

Release 1.3 is declared by this README and is not signed off: sign-off's
RTL match is open (design review, finding 44), and every other check
passes. It is run 16's ECO database (`build/fbc_eco/6_final.odb` and its
GDS), laid out from the sources of this commit, and it is handed off from
that best routed database with the open item listed. Its hand-off views are in
`build/fbc_eco/views`, linked at SS, TT and FF (70,723 instances, 950 ports). The
integration notes, section 10, list the changes since release 1.2.
Releases 1.1 and 1.2 are built at commit 8a293c5 (section Releases below).
signoff/pending holds the RTL match.

The RTL match is mended in the flow of this commit, which release 1.3 was
not laid out with (`runs/flow_run17.rst`). Synthesis now runs without its
FSM pass, so state registers keep the RTL's encoding, and the one register
that synthesis ties off is listed for the match. Run 17, a new layout with
that synthesis, passed the match (7 of 7 items) but failed port register
skew (65.4 ps at SS against 45.45) and slew (two pins at 329.7 ps against
320). The ECO now takes out links of the tree builder's delay chain ahead
of a late port group and mends slew by Vt swaps. Its rerun on run 17's
routed block put every port register within 42.1 ps of the mean and
mended the slew, and sign-off's timing groups passed on it (port skew
41.5 ps at SS, setup +9.9 ps), but its cleanup route ended with 255 markers, so no
layout of this commit's flow is clean yet and release 1.3 stays run 16's
database.

The RTL was frozen at commit 2aa1f2f
(`runs/rtl_freeze.rst`), and each change since has a reason from a report,
a review finding or a failing test: the fetcher's R skid buffer (commit
265e2c7), release 1.2's bridge, and release 1.3's repairs.

Known weaknesses, each also in the run records or the design review:

* Release 1.3 was not timed as one `make signoff` from a clean checkout.
  Run 16 took the flow to the ECO in 2 h 28 min beside other work, the
  ECO cleanup took 26 min, and one sign-off run takes about 30 min,
  with the bridge proofs (80 min on 4 jobs) beside the flow. The sum is
  inside the 4.5-hour aim on this machine but was not measured in one run.
* The timing ECO's setup Vt swaps (282 cells, most of them in the
  reference decoder) left 1,261 nets without wires after its edit, 546 of
  them changed by the ECO itself, and its incremental route stopped at 428
  markers in that area. `flow/eco_clean.tcl` reroutes the nets around
  them (16,297 nets, routed clean in 26 min), and
  `flow/eco_setup.tcl` then mends setup on the rerouted wires by Vt swaps
  in place (none were needed in run 16). The cause of the other 715 rerouted nets, most
  likely the incremental global route's handling of swapped cells, is not
  traced.
* The ECO's cleanup stage stopped three times on pins without access
  points (DRT-1231) in run 17's ECO rerun and ended with 255 markers after
  rerouting 7,745 nets; the cause of the stops is not traced.
* Setup at SS is met by 4.0 ps on an output path, and the finishing
  stage's own summary reads it at -3.1 ps, because `flow/finish.tcl`
  reads the constraints before the SPEF and so picks another reference
  register for the port budgets (design review, finding 39). The timing
  ECO and the views read the SPEF first since release 1.3, and the shift
  hold at FF rose from +2.1 ps (release 1.2) to +7.6 ps.
* The bridge's rated proof task (rated clocks under a weaker power-up
  rule than the integration notes give) is undecided at its 80-minute
  time-out, so `make signoff` ends with status 2 on that account too. Every other crossing task gave its expected result
  (`make bridge-proofs`, 1 h 20 min on 4 jobs, this session).
* The sign-off's mutant draw catches 29 of 30 in the recording run and 28
  of 30 in the second run on the same database (20 of 20 in control both
  times). `align_q` inverted where a core reset ends a pending access delays the
  realignment by one pclk cycle and fails no port check, so the top-level
  bench, which may not reach inside the design, does not catch it; the
  realignment check (`realign_check.sv`) catches it in both bridge benches
  and in the bounded crossing check. The mode select's `rs_delta_sum[2]`
  mutant was proved equivalent in the first run and left undecided within
  the sign-off's 20 CPU-second limit in the second, beside CI (it needs
  16.5 to 17.8 s alone, `runs/flow_run15.rst`, section 6).
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
* The flow repairs hold at FF alone, and the ECO mends SS and TT on the
  extracted parasitics.
* The detailed route's first iteration leaves about 22,000 violations,
  most on M2, which were not traced to cells or areas. The route took 69
  minutes on 8 threads in run 16, 29.5 GB at its peak.
* The cell count is 70,709 routed against the plan's first
  estimate of about 50,000 at four lanes, the fewest that the block allows
  (`runs/lanes.rst`); the specification now plans 70,000.
* The integration notes compare release 1.3 with release 1.2 from the
  figures recorded for release 1.2, not view by view, because release
  1.2's views are not on this machine (rebuilding them takes about 4 h).

## Releases

The table gives each release and what it changed.

| Release | Layout | Change | Built at |
|---|---|---|---|
| 1.0 | run 11 | first sign-off | commit f07ec16, `make signoff` (run 12 rebuilt it exactly) |
| 1.1 | run 13, timing ECO on run 12's routed block | port-clock and hold buffers of the extracted parasitics | commit 8a293c5, `make signoff` |
| 1.2 | runs 14 and 15, bridge ECO on release 1.1's database | APB bridge crossing redesigned (specification, section 3.3.1) | commit 8a293c5, `make signoff` |
| 1.3 | run 16, new layout from RTL | release 1.2's bridge in the sources, the RTL repairs of design review findings 40, 41 and 43, the timing ECO and views reading the SPEF first, and two ECO stages after the timing ECO | commit e2209ed, `make signoff` |

The flow of this commit differs from release 1.3's in synthesis (no FSM
pass) and in two ECO rules (section Status), so `make signoff` here builds
run 17's layout with its ECO rerun, not release 1.3's. Release 1.3 is laid out from the sources, not by an ECO, because its RTL
repairs touch the tile former, the reference fetcher and the residual
lanes across the block. The sources now hold the patched bridge, its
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
aim. On commit 58bc81e it passed in 12 min 31 s, and on commit f570728
in 18 min 42 s beside run 17's ECO cleanup on 8 threads.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
scripted timing ECO (`make eco`, on a copy of the routed block in
`build/fbc_eco`: delay buffers ahead of early port branches and on
single early port registers, Vt swaps in place for setup, hold buffers at
every corner), two stages after it (`flow/eco_clean.tcl` reroutes the
neighbourhood of any marker that the ECO's route leaves, and
`flow/eco_setup.tcl` mends setup on the rerouted wires by Vt swaps in
place), then the whole sign-off and the project's own checks on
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
