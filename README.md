# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 13 after its ECO: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl), here from run
13's database after its ECO, the released layout.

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
| `make signoff` time | 4.5 h (closure aim) | 2 h 17 min from a clean checkout and an empty build folder | run 12 |

The synthesized count is the flow's sum over the units, and the
sign-off's `synth_cells` (63,594) counts the flattened netlist, in which
118 of those cells (21 flip-flops) that drove only unit outputs no other
unit reads are removed.

The release run, `signoff run signoff/fbc.toml --release --out
build/signoff_release13` on the same database, read SIGNOFF PASS with 29
checks passed and none open, the record check at 21 of 21 figures (frozen,
antenna, rebuilt, levels and faults do not apply).

## Status

Release 1.1 is declared by this README. It is the ECO database of run 13
(`build/fbc_eco/6_final.odb` and its GDS), signed off by the release run
above. Release 1.0 was run 11's database, and run 12 rebuilt it exactly
from a clean checkout: every stage gave the same figures and the
sign-off the same 19 recorded figures. `make views` builds the hand-off
views from the released database, and `make link-views` linked them at
SS, TT and FF within run 13 (70,107 instances, 950 ports). signoff/pending
is empty.

Known weaknesses, each also in the run records or the design review:

* Run 12's stages ran 2.2 to 2.4 times faster than run 11's with the same
  figures, on another machine and with less work beside them, so the
  4.5-hour aim is met on this machine only; run 11 took about 5 hours. The
  detailed route is still the longest stage (59 min at 29.8 GB), and its
  first three iterations take most of it, on about 14,000 M2 violations
  after iteration 0 that were not traced to cells or areas.
* Port register skew is within the tree's 30 ps aim at TT and FF but not
  at SS (38.2 ps). The cause is the clock tree stage's placement estimate,
  which reads a clock gate driving a long wire up to 43 ps slower than
  extraction (the writer's gate, `runs/flow_run12.rst`). The ECO delays
  early groups and takes tree delay buffers out above late ones, but it
  strings buffers only on single registers beyond 44 ps, so the last flop
  of scan chain 11 stays 38.2 ps early.
* Hold is met by 1.6 ps in shift mode at FF, on a `scan_in[13]` input
  path, which sign-off reads at least 8.4 ps worse than the ECO's own
  estimate. That gap was not traced.
* With synchronizers whose first stage may resolve a cycle late, the APB
  bridge can start a register access that no APB master made, after a burst
  of core resets less than one pclk cycle apart. The access carries the
  fields of the last access that the pclk side took. In another trace of
  such a burst, a core reset that ends while a resync is finishing lets the
  bridge perform a write and then answer it with `pslverr`
  (`runs/bridge_late_sync.rst`, solver traces at the rated clocks). Whether
  a completed access can be performed twice or lost with such synchronizers
  was not decided. With synchronizers that resolve in exactly two cycles, a
  proof for every pclk no faster than core_clk, the rated clocks among
  them, shows every access performed once and answered correctly. The
  specification's reset rules do not exclude either case. The RTL is
  unchanged.
* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* Two mutants survive the sign-off, one in each draw, and the
  project's own reasoning holds both equivalent. `rs_delta_sum[2]` inverted
  against 31 in the mode select is equivalent by reasoning, as in run 7.
  `core_state_q == CORE_RUN` stuck at 1 in the APB bridge's acknowledge
  load condition is shown equivalent at the ports by the resync proof of
  the control unit tests while core_clk runs at least as fast as pclk
  (`runs/mutant_bridge_ack.rst`); a bench of the bridge alone performed
  accesses twice with core_clk at 16 ns or slower against pclk at 10 ns.
  The sign-off's own proof decided `held_load` stuck at 0 in the tile
  former as equivalent, which the held proof of the port unit tests
  confirms (`runs/mutant_held_load.rst`). That proof also shows that the
  tile former's held path never acts in the block.
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
* The flow repairs hold at FF alone, and the ECO mends SS and TT on the
  extracted parasitics (run 12's extraction read -21.7 ps at SS before the
  ECO). The flow's hold margins at global route (17 ps on data pins, 10 ps
  on scan-in hops) cover the 1st percentile of run 12's estimate gap (12.8
  and 6.4 ps, `runs/estimate_gap_run12.txt`).
* The cell count is 70,093 routed against the plan's first estimate of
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

Run 14 (`runs/flow_run14.rst`) made the ECO from a copy of run 13's build
folder in 56 min, and `signoff run signoff/fbc_eco12.toml --record` read
SIGNOFF PASS with 29 checks passed. The release run on the same database,
`signoff run signoff/fbc_eco12.toml --release --out build/signoff_release14`,
read SIGNOFF PASS with 30 checks passed and the record check at 21 of 21.
The table compares run 14 with release 1.1.

| Item | Release 1.1 | Run 14 |
|---|---|---|
| Setup at SS | +8.7 ps | +8.6 ps |
| Hold, func / shift, at FF | +3.6 / +1.6 ps | +4.1 / +2.1 ps |
| Port register skew at SS | 38.2 ps | 38.1 ps |
| Clock-pin slew at TT | 46.0 ps | 52.5 ps |
| Static IR drop, VDD | 1.49% | 1.50% |
| Cells added / removed / moved | | 618 / 624 / 0 |

Release 1.2 is not declared yet: the clean-checkout `make signoff` of both
releases, which gives its time, has not run. Of release 1.1's four bridge
weaknesses, the proofs of the crossing (`runs/bridge_crossing_proofs.rst`)
close the access that no master made and the write answered with `pslverr`.
Replay at slow core clocks passes the bridge bench at every ratio
(`runs/bridge_bench_eco.rst`), but its proof is undecided, as are loss and
read data, so the core-reset spacing rule stays. The power-up rule stays,
because the proof fails without it.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks the committed test cases
against their generator, runs the unit benches, runs `signoff` on the
function groups (lock, design, bench, coverage, mutants), takes the flow
through global placement with the floorplan check, runs `signoff --early` on
that database, and runs the project's own checks and their bad-input tests.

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
