# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Release 1.2, run 14's bridge ECO database: placement density, macros, M4 and M5 wiring and north pins](runs/layout_run14.png)

The picture is written by flow/picture.tcl (`make picture` for the flow's
own databases), here from run 14's bridge ECO database, which run 15
rebuilt exactly: the released layout of release 1.2.

## Targets and results

The table compares the targets of the specification with the figures of
run 13 (`runs/flow_run13.rst`). Run 12 was one `make signoff` from a clean
checkout of commit f07ec16 into an empty build folder on 8 threads, which
passed the whole sign-off in 2 h 17 min (`runs/flow_run12.rst`). Run 13 is
`make signoff` on a clean checkout of commit ed77dee, whose ECO also takes
a clock tree delay buffer out above a late port group, with a copy of run
12's build folder: the stage keys up to finishing matched, so make reran
the ECO and everything after it (59 min). Sign-off figures come from
`signoff run signoff/fbc.toml --record` within that run, recorded in
`runs/signoff.csv`. Run numbers refer to the run table in `runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +8.7 ps, TNS 0 (`u_packer.pk_valid` into `u_writer.word_address_q[26]`) | sign-off slack, run 13 |
| Hold, func, at SS / TT / FF | slack >= 0 | +24.3 / +13.9 / +3.6 ps | sign-off slack, run 13 |
| Hold, shift, at SS / TT / FF | slack >= 0 | +22.3 / +11.9 / +1.6 ps (`scan_in[13]` into the scan input of `u_ref_fetch.beat_data[191]`) | sign-off slack, run 13 |
| Port register skew | within 5% of the period (45.45 ps) | 38.2 ps at SS, 27.7 ps at TT, 23.9 ps at FF, 0 of 2,016 over | sign-off clocks, run 13 |
| Clock pin slew at TT | <= 60 ps | 46.0 ps | sign-off clocks, run 13 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals |
| Cells (plan 70,000 routed, ceiling 100,000) | <= 100,000 | 63,712 synthesized, 70,093 routed | flow summaries, run 13 |
| Die, frozen outline | 38,519 to 38,521 um2, 2:1 | 277.56 x 138.78 um, 38,520 um2 | sign-off goals and placement |
| Starting utilization | measured | 52.3% with taps | floorplan check, run 12 |
| Routed utilization | | 55.3% | sign-off size, run 13 |
| Routing, DRC, LVS | clean | pass: 0 opens, shorts and rule violations; DRC on 79 of 392 windows | sign-off, run 13 |
| Antennas | | not judged: the kit states no antenna rules | sign-off antenna |
| Static IR drop | <= 3% per rail | 1.49% VDD (10.5 mV) | sign-off ir, run 13 |
| Power, workload at 909 ps | | 71.0 mW (macros 51.5 mW) | sign-off power, run 13 |
| SLVT share | <= 35% | 2.4% | sign-off and Vt mix check, run 13 |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage, run 13 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20, one more in each draw proved equivalent by the sign-off | sign-off mutants, run 13 |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | sign-off, run 13 |
| `make signoff` time | 4.5 h (closure aim) | 4 h 11 min for both releases and the bridge proofs, from a clean checkout and an empty build folder (release 1.1 alone: 2 h 17 min, run 12) | run 15 |

The synthesized count is the flow's sum over the units, and the
sign-off's `synth_cells` (63,594) counts the flattened netlist, in which
118 of those cells (21 flip-flops) that drove only unit outputs no other
unit reads are removed.

The release run, `signoff run signoff/fbc.toml --release --out
build/signoff_release13` on the same database, read SIGNOFF PASS with 29
checks passed and none open, the record check at 21 of 21 figures (frozen,
antenna, rebuilt, levels and faults do not apply).

## Status

Release 1.2 is declared by this README. It is the bridge ECO database of
run 15 (`build/fbc_eco12/6_final.odb` and its GDS), made from a clean
checkout of commit 87235a4 in 4 h 11 min and signed off by the release run
above, and equal in every recorded figure to run 14's. `make bridge-eco`
builds it from release 1.1's database, and its hand-off views are in
`build/fbc_eco12/views`, linked at SS, TT and FF within run 15 (70,101
instances, 950 ports). The integration notes, section 10, list the changes
since release 1.1 (`make handoff-delta`).

Release 1.1 stays buildable from the same checkout: run 15 rebuilt it
exactly on the way, with SIGNOFF PASS and every recorded figure equal. It
is the ECO database of run 13 (`build/fbc_eco/6_final.odb`). Release 1.0
was run 11's database, and run 12 rebuilt it exactly from a clean
checkout. signoff/pending is empty.

Known weaknesses, each also in the run records or the design review:

* Run 12's stages ran 2.2 to 2.4 times faster than run 11's with the same
  figures, on another machine and with less work beside them, so the
  4.5-hour aim is met on this machine only; run 11 took about 5 hours. The
  detailed route is still the longest stage (59 min at 29.8 GB), and its
  first three iterations take most of it, on about 14,000 M2 violations
  after iteration 0 that were not traced to cells or areas. Run 15, both
  releases beside five proof jobs, took 4 h 11 min, 19 minutes inside the
  aim, with a detailed route of 73 min.
* Port register skew is within the tree's 30 ps aim at TT and FF but not
  at SS (38.1 ps in release 1.2, 38.2 ps in 1.1). The cause is the clock tree stage's placement estimate,
  which reads a clock gate driving a long wire up to 43 ps slower than
  extraction (the writer's gate, `runs/flow_run12.rst`). The ECO delays
  early groups and takes tree delay buffers out above late ones, but it
  strings buffers only on single registers beyond 44 ps, so the last flop
  of scan chain 11 stays 38.1 ps early.
* Hold is met by 2.1 ps in shift mode at FF (1.6 ps in release 1.1), on a
  `scan_in[13]` input path, which sign-off reads 8.4 ps worse than the
  ECO's own estimate. The gap is traced (`runs/port_reference_probe.rst`):
  the constraints pick the port budgets' reference register when they are
  read, and `flow/eco.tcl` reads them before the SPEF, so its reference
  clock arrives 8.4 ps later at FF than the sign-off's. Release 1.1's
  frozen ECO script keeps that order.
* Release 1.2's bridge: the rated task (rated clocks under a weaker
  power-up rule than the integration notes give) leaves five port checks
  undecided at 80 minutes. The ECO's four-state reset check no longer
  keeps a power-up order: gate-level simulation holds the pclk side's
  unreset flops at X until `presetn` has passed its synchronizer, so the
  check replaces each X that they take before then by a random value, as
  silicon holds 0 or 1 there; run 15's synthesized and routed netlists
  then pass with a four-cycle core reset released first
  (`runs/bridge_crossing_proofs.rst`, section 7).
* Release 1.2's sign-off draw catches 28 of 30 mutants against release
  1.1's 29. `align_q` inverted where a core reset ends a pending access
  delays the realignment by one pclk cycle and fails no port check or
  bound of the specification, so the top-level bench, which may not reach
  inside the design, does not catch it; the realignment check
  (`realign_check.sv`, specification section 3.3.1) catches it in both
  bridge benches and at step 28 of the bounded crossing check
  (`runs/flow_run14.rst`, section 6). `copy_again_q` inverted in the copy
  condition is caught by the bounded crossing check, the bridge bench at
  16 ns and, from commit 8dfff90, the top-level bench's resets run. The
  mode select's `rs_delta_sum[2]` mutant, which the sign-off proved
  equivalent in release 1.1 and in run 15, was left undecided by its
  equivalence proof within the sign-off's 20 CPU-second limit in the
  sign-off runs of 8dfff90 and in CI, and so counts as a survivor there:
  the proof needs 16.5 to 17.8 CPU seconds alone and more beside other
  work (`runs/flow_run15.rst`, section 6). The tile former's `held_load`
  mutant is proved equivalent, as in release 1.1
  (`runs/mutant_held_load.rst`).
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
* The flow repairs hold at FF alone, and the ECO mends SS and TT on the
  extracted parasitics (run 12's extraction read -21.7 ps at SS before the
  ECO). The flow's hold margins at global route (17 ps on data pins, 10 ps
  on scan-in hops) cover the 1st percentile of run 12's estimate gap (12.8
  and 6.4 ps, `runs/estimate_gap_run12.txt`).
* The cell count is 70,087 routed (70,093 in release 1.1) against the plan's first estimate of
  about 50,000 at four lanes, the fewest that the block allows
  (`runs/lanes.rst`); the specification now plans 70,000.

The RTL is frozen at commit 2aa1f2f (`runs/rtl_freeze.rst`); a later RTL
change needs a reason from a report, a review finding or a failing test.
The one change since is the fetcher's R skid buffer (commit 265e2c7), for
the setup misses of runs 8 and 10.

## Release 1.2: the bridge crossing ECO

Release 1.2 redesigns the APB bridge's crossing as an ECO on release 1.1's
database, so that no decision of either side depends on the order in which
separately synchronized bits arrive (specification, section 3.3.1). Release
1.1's RTL and scripts are unchanged, and make rebuilds its database exactly.
The ECO's RTL and test changes are `eco/bridge_crossing.patch`, which make
applies to a copy in `build/eco_src`. `flow/eco_bridge.tcl` copies the
patched bridge into release 1.1's routed database, and release 1.1's timing
ECO follows it. `signoff/fbc_eco12.toml` signs it off with the same limits,
a frozen table against release 1.1 and its own goals on the size of the
change. `make signoff` starts the bridge proofs, signs off release 1.1, then
makes and signs off the ECO.

Run 15 (`runs/flow_run15.rst`) was one `make signoff SIGNOFF_ARGS=--record
NUM_CORES=8` from a clean checkout of commit 87235a4 into an empty build
folder. It signed off both releases in 4 h 11 min with a peak of 34.5 GB:
SIGNOFF PASS with 28 checks passed on `signoff/fbc.toml` and with 29 on
`signoff/fbc_eco12.toml`, and every recorded figure equal to
`runs/signoff.csv`. Every stage gave the figures of run 13 for release 1.1
and of run 14 (`runs/flow_run14.rst`), which made the ECO from a copy of run
13's build folder, for release 1.2. The release run on that database in the same checkout, `signoff run
signoff/fbc_eco12.toml --release --out build/signoff_release15`, read
SIGNOFF PASS with 30 checks passed and the record check at 21 of 21
figures, in 17 min. `make` itself ended with status 2, because four PDR
tasks of the bridge proofs timed out at 80 minutes in that run. Three of
them are now proved by induction, and the fourth (rated, under a weaker
power-up rule that the integration notes do not use) stays undecided.

Commit 8dfff90 changes the patch's benches only (the realignment check of
the bridge benches and proofs, and a segment of the top-level bench's
resets run at core_clk 16 ns). Its patched RTL is run 15's, so no stage key
moves. On run 15's database in a clean clone of that commit, `signoff run
signoff/fbc_eco12.toml` and the release run each read SIGNOFF PASS with 30
checks passed and the record at 21 of 21, with every figure equal to run
15's (`runs/flow_run15.rst`, section 6). The table compares release 1.2
with release 1.1.

| Item | Release 1.1 | Release 1.2 (runs 14 and 15) |
|---|---|---|
| Setup at SS | +8.7 ps | +8.6 ps |
| Hold, func, SS / TT / FF | +24.3 / +13.9 / +3.6 ps | +22.9 / +12.6 / +4.1 ps |
| Hold, shift, SS / TT / FF | +22.3 / +11.9 / +1.6 ps | +20.9 / +10.6 / +2.1 ps |
| Port register skew at SS | 38.2 ps | 38.1 ps |
| Clock-pin slew at TT | 46.0 ps | 52.5 ps |
| Static IR drop, VDD | 1.49% | 1.50% |
| DRC, routing, LVS | clean | clean |
| SLVT share | 2.41% | 2.41% |
| Cells added / removed / moved | | 618 / 624 / 0 |
| Mutants caught, sign-off draw | 29 of 30, 19 of 20 | 28 of 30, 20 of 20 |

Hold at SS and TT is 1.3 to 1.4 ps smaller because the port budget's
reference register moved with a 0.1 ps change of the mean clock arrival,
on input paths whose cells and wires are unchanged. The clock-pin slew is
worst on a pclk leaf that lost bridge registers and was rerouted with the
default rule (run 14's record, section 4).

Release 1.1's four bridge weaknesses are closed by the crossing proofs
(`runs/bridge_crossing_proofs.rst`), at any ratio of core_clk to pclk, with
synchronizers whose first stage may resolve a cycle late:

| Weakness of release 1.1 | Closed by |
|---|---|
| A burst of core resets starts an access that no master made | performed_unissued and wrong_fields proved (tasks any_ratio and any_ratio_wrong_fields) |
| A write performed and answered with `pslverr` | any_ratio_error_performed proved |
| The power-up order of the two resets | any_ratio proves every check with both resets asserted from power-up and either released first |
| Replay with a slow core clock | any_ratio_replayed proved, bridge bench at every ratio |

The integration notes therefore drop the core-reset spacing rule and the
power-up order. Both resets must still be asserted from power-up, and the
proof fails without that. The induction proofs came after run 15's commit
(commit abe81cb), and the realignment check of the bridge benches and
proofs after that (`runs/bridge_crossing_proofs.rst`, section 4.6). Their
patches change only the test and proof files, so run 15's ECO, sign-off
inputs and figures stand for them too. `make bridge-ci`, part of the test
command, runs the bounded crossing check, the four induction tasks and the
patched bridge's two benches on two seeds at each clock ratio.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks the committed test cases
against their generator, runs the unit benches, runs `signoff` on the
function groups (lock, design, bench, coverage, mutants), takes the flow
through global placement with the floorplan check, runs `signoff --early` on
that database, runs the project's own checks and their bad-input tests, and
runs `make bridge-ci` for release 1.2. After the kit is set up, the sources'
checks and the layout's run in two lanes side by side. On a clean clone of
commit 53a0fb2 with an empty HOME and `NUM_CORES=4` on this machine,
`.ci/run` passed in 16 min 19 s (one lane: 25 min 19 s on commit 0049409).

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
scripted timing ECO (`make eco`, on a copy of the routed block in
`build/fbc_eco`: delay buffers ahead of early port branches and on
single early port registers, Vt swaps in place for setup, hold buffers at
every corner), then the whole sign-off and the project's own checks on
the ECO's layout, the one to be signed off. `make views` writes the hand-off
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
default). Two copies of run 12's global-route stage and run 12 itself gave
equal placement, connectivity and guides (`make dump-database`,
`runs/grt_repeat.rst`), and run 12 repeated run 11's figures at every
stage. From an empty build folder, `make signoff` took 2 h 17 min on this
machine (run 12), and its detailed route and ECO need about 30 and 35 GB
of memory on 8 threads. `make clock-path` compares the stages of named
clock paths between the placement estimate and extraction. `LANES` defaults to the top's parameter (4).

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
| `tests/` | case generator and cases, unit benches, tests of the checks |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, port and register behaviour, integration notes, design review |
| `runs/` | run table, run records, layout picture, sign-off figures |
