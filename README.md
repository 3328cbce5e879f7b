# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 11 after its ECO: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl), here from run
11's database after its ECO, the released layout.

## Targets and results

The table compares the targets of the specification with the figures of
run 11, the committed flow from an empty build folder on 8 threads
(`runs/flow_run11.rst`): synthesis to global route on commit f1677b0, the
detailed route and finishing stage on the same build in a later session
with unchanged stage keys, then the ECO of commit 33f0d6a (`make eco views
power`). Sign-off figures come from `signoff run signoff/fbc.toml --record
--out build/signoff_run11` on the ECO's database and GDS, recorded in
`runs/signoff.csv`. Run numbers refer to the run table in `runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +9.7 ps, TNS 0 (`u_packer.pk_valid` into `u_writer.word_address_q[26]`) | sign-off slack, run 11 |
| Hold, func, at SS / TT / FF | slack >= 0 | +17.8 / +14.4 / +3.1 ps | sign-off slack, run 11 |
| Hold, shift, at SS / TT / FF | slack >= 0 | +15.8 / +12.4 / +1.1 ps (`s_axis_tdata[88]` into the tile former's skid buffer) | sign-off slack, run 11 |
| Port register skew | within 5% of the period (45.45 ps) | 39.8 ps at SS, 38.4 ps at TT, 37.4 ps at FF, 0 of 2,016 over | sign-off clocks, run 11 |
| Clock pin slew at TT | <= 60 ps | 46.0 ps | sign-off clocks, run 11 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals |
| Cells (plan about 50,000, ceiling 100,000) | <= 100,000 | 63,712 synthesized, 70,041 routed | flow summaries, run 11 |
| Die, frozen outline | 38,519 to 38,521 um2, 2:1 | 277.56 x 138.78 um, 38,520 um2 | sign-off goals and placement |
| Starting utilization | measured | 52.3% with taps | floorplan check, run 11 |
| Routed utilization | | 55.2% | sign-off size, run 11 |
| Routing, DRC, LVS | clean | pass: 0 opens, shorts and rule violations; DRC on 79 of 392 windows | sign-off, run 11 |
| Antennas | | not judged: the kit states no antenna rules | sign-off antenna |
| Static IR drop | <= 3% per rail | 1.49% VDD (10.5 mV), 1.29% VSS (9.0 mV) | sign-off ir, run 11 |
| Power, workload at 909 ps | | 71.0 mW (macros 51.5 mW) | sign-off power, run 11 |
| SLVT share | <= 35% | 2.4% | sign-off and Vt mix check, run 11 |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage, run 11 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20, one more in each draw proved equivalent by the sign-off | sign-off mutants, run 11 |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | sign-off, run 11 |
| `make signoff` time | 4.5 h (closure aim) | about 5 h as a sum of stage times | `runs/flow_run11.rst` |

The release run, `signoff run signoff/fbc.toml --release --out
build/signoff_release11` on the same database, read SIGNOFF PASS with 29 checks passed and none open (frozen, antenna,
rebuilt, levels and faults do not apply).

## Status

Release 1.0 is declared by this README. It is the ECO database of run 11
(`build/fbc_eco/6_final.odb` and its GDS), signed off by the release run
above. Its figures come from run 11 of the committed flow, built from an
empty build folder in two sessions with unchanged stage keys, whose stage
times add up to about 5 hours (`runs/flow_run11.rst`). `make views` builds
the hand-off views from it, and `make link-views` linked them at SS, TT
and FF (70,055 instances, 950 ports).

Run 11 is the first run of the committed flow to pass the whole sign-off.
Its ECO aligns early port groups at their branch root on the extracted
parasitics and repairs hold at all three corners. It put one BUFx12 ahead
of the writer's port branch, six BUFx2 on two single registers and 141
hold buffers, and its incremental route converged in four iterations
(282, 26, 16 and 0 violations). signoff/pending is empty.

Known weaknesses, each also in the run records or the design review:

* A `make signoff` from a clean checkout takes about 5 hours on this
  machine (sum of run 11's stage times): synthesis to global route 69
  minutes, detailed route 136 minutes at 28.9 GB, ECO 49 minutes at 34.0 GB,
  sign-off 26 minutes. The 4.5-hour aim is missed by about 30 minutes, and
  the stages ran in two sessions, so no single run was timed end to end.
* The global route's repairs did not repeat exactly in run 10 (-9.2 and
  -7.8 ps on two starts). The command that does not repeat was not found,
  so a rebuild may not reproduce run 11's figures exactly.
* Hold is met by 1.1 ps in shift mode at FF, on an `s_axis_tdata` input
  path into the tile former's skid buffer.
* With synchronizers whose first stage may resolve a cycle late, the APB
  bridge can start a register access that no APB master made, after a burst
  of core resets less than one pclk cycle apart. The access carries the
  fields of the last access that the pclk side took. In another trace of
  such a burst, a core reset that ends while a resync is finishing lets the
  bridge perform a write and then answer it with `pslverr`
  (`runs/bridge_late_sync.rst`, solver traces at the rated clocks). Whether
  a completed access can be performed twice or lost with such
  synchronizers was not decided. With synchronizers that resolve in exactly
  two cycles, a proof at the rated clocks shows every access performed
  once and answered correctly. The specification's reset rules do not
  exclude either case. The RTL is unchanged.
* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* Two mutants survive run 11's sign-off, one in each draw, and the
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
* The clock tree's placement estimate puts the writer's port branch near
  the mean arrival, and extraction puts it about 20 to 30 ps early (runs 10
  and 11, `runs/estimate_gap.txt`). The ECO corrects it; the cause in the
  tree stage was not measured.
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
* The hold margins of the flow rest on the estimate gap of one netlist
  (run 10's), and the flow repairs hold at FF alone; run 11's extraction
  read -21.7 ps at SS before the ECO.
* The cell count is about 30% over the plan's estimate at either lane
  count before repair (`runs/lanes.rst`).

The RTL is frozen at commit 2aa1f2f (`runs/rtl_freeze.rst`); a later RTL
change needs a reason from a report, a review finding or a failing test.
The one change since is the fetcher's R skid buffer (commit 265e2c7), for
the setup misses of runs 8 and 10.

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
default). In run 10 the stages up to the clock tree repeated exactly from
one start to the next; the global route's repairs did not
(`runs/flow_run10.rst`). From an empty build folder, run 11's stages add
up to about 5 hours on this machine, and its detailed route and ECO need
about 29 and 34 GB of memory on 8 threads. `LANES` defaults to the top's parameter (4).

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with read_slang, SymbiYosys, OpenROAD, OpenSTA, Verilator, Icarus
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
