# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 10 after its first ECO: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl), here from run
10's database after its first ECO.

## Targets and results

The block is not signed off. The table compares the targets of the
specification with the figures of run 10, the committed flow from an empty
build folder: `make finish NUM_CORES=8` on commit 15ef309, then `make eco
views power` with the ECO of commit 93dc36e, whose stage keys showed every
earlier stage unchanged. Sign-off figures come from a whole `signoff run
signoff/fbc.toml --out build/signoff_run10` on the ECO's database and GDS
(not recorded; verdict SIGNOFF FAIL, 27 checks passed, clocks and record
failed), in `runs/flow_run10.rst`. Run numbers refer to the run table in
`runs/runs.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +11.0 ps, TNS 0 (`m_out_awready` into the writer) | sign-off slack, run 10 + ECO |
| Hold at FF | slack >= 0 | +5.8 ps func, +3.8 ps shift (`m_ref_rdata[222]` into the fetcher) | sign-off slack, run 10 + ECO |
| Port register skew | within 5% of the period (45.45 ps) | 58.5 ps at SS, 48.1 ps at TT, 2 of 2,017 registers over (open) | sign-off clocks, run 10 + ECO |
| Clock pin slew at TT | <= 60 ps | 46.9 ps | sign-off clocks, run 10 + ECO |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals |
| Cells (plan about 50,000, ceiling 100,000) | <= 100,000 | 64,046 synthesized, 84,149 routed | sign-off size, ECO summary, run 10 |
| Die, frozen outline | 38,519 to 38,521 um2, 2:1 | 277.56 x 138.78 um, 38,520 um2 | sign-off goals and placement |
| Starting utilization | measured | 52.4% with taps (run 10), 52.3% (run 11) | floorplan check |
| Routed utilization | | 57.8% | ECO summary, run 10 |
| Routing, DRC, LVS | clean | sign-off routing, DRC (79 of 392 windows) and LVS pass; the ECO's router left 411 markers (open) | sign-off, run 10 + ECO |
| Antennas | | not judged: the kit states no antenna rules | sign-off antenna |
| Static IR drop | <= 3% per rail | 1.76% VDD (12.3 mV), 1.40% VSS (9.8 mV) | sign-off ir, run 10 + ECO |
| Power, workload at 909 ps | | 70.5 mW (macros 51.5 mW) | sign-off power, run 10 + ECO |
| SLVT share | <= 35% | 1.5% | ECO summary, run 10 |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage, run 10 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 (1 proved equivalent), 19 of 20 | sign-off mutants, run 10 |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | sign-off, run 10 + ECO |

Run 7 after its ECO read SIGNOFF PASS (`runs/signoff_eco7.rst`), but its
netlist cannot be rebuilt from the repository (`runs/synth_repeat.rst`),
so it stays in the run table as history.

## Status

Run 10 is routed, extracted and through its ECO, and the whole sign-off
fails only on two port registers of the writer clocked early and on the
record of the new outline figure. The ECO gave every early port register
one buffer of about 19 ps, which left `u_writer.gather_q[234]` at
-58.5 ps; it now strings one buffer per 15 ps beyond the tree's 30 ps aim
(commit 5c3874f), and its rerun on run 10 had not finished when this was
written. The ECO's incremental detailed route left 411 markers that the
sign-off's routing and DRC checks did not report; which reading holds is
not settled.

Run 11 (`runs/flow_run11.rst`) takes the current RTL and flow to global
route in 69 minutes from an empty build folder: setup +4.1 ps, hold
+10.0 ps, no congestion, 69,893 cells against run 10's 83,732, and 3,287
hold cells at the clock tree and global route against 17,061. It carries
the fetcher's R skid change (`m_ref_rvalid` now reaches four registers),
the word-by-word array mapping, the frozen outline, scan chains stitched
by clock net and a two-pass hold repair with the kit's delay cells and
margins measured on run 10 (`runs/estimate_gap.txt`). Its detailed route,
ECO and sign-off have not run.

Known weaknesses, each also in the run records or the design review:

* The ECO's incremental detailed route does not converge on run 10: 411
  markers, mostly shorts and end-of-line spacing on M2 and M3, around the
  fetcher's R enable nets and the writer's port-clock buffers.
* A `make signoff` from a clean checkout takes about six hours on this
  machine at run 10's size (global route 101 minutes, detailed route 189
  minutes at 30.8 GB, ECO 102 minutes at 33.2 GB). Run 11's global route
  took 34 minutes; its detailed route has not run.
* The global route's repairs did not repeat exactly in run 10 (-9.2 and
  -7.8 ps on two starts). The command that does not repeat was not found.
* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* One control mutant survives (`core_state_q == CORE_RUN` stuck at 1 in
  the APB bridge's acknowledge load condition). The resync proof of the
  control unit tests shows it equivalent at the ports while core_clk runs
  at least as fast as pclk; the sign-off's own proof leaves it undecided
  (`runs/mutant_bridge_ack.rst`). The proof assumes synchronizers that
  resolve in one cycle; with a first stage that may resolve a cycle late it
  fails at the rated clocks, and whether an access is then replayed was not
  settled. A bench of the bridge alone performed accesses twice with
  core_clk at 16 ns or slower against pclk at 10 ns, and the specification
  states no bound on the ratio. `rs_delta_sum[2]` inverted against 31 is
  proved equivalent by the sign-off.
* Hold at FF is met by 3.8 ps in shift mode in run 10, on an `m_ref_rdata`
  input path.
* The clock tree's estimate puts the writer's W ring registers near the
  mean arrival, and extraction puts them 32 ps early on average (earliest
  -60.5 ps, `runs/estimate_gap.txt`). Most leaf clock wire is routed on M2
  and M3 while the tree stage estimates it on M5; the cause of the gap was
  not measured.
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route; a clock net that it reroutes gets the default rule.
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
`build/fbc_eco`: clock-pin buffers on early port registers, Vt swaps in
place for setup, hold buffers), then the whole sign-off and the project's own checks on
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
(`runs/flow_run10.rst`). From an empty build folder, run 10 took about
six hours to its ECO on this machine, and its detailed route needs about
31 GB of memory on 8 threads. `LANES` defaults to the top's parameter (4).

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
