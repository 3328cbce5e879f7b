# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 7 after its ECO, signed off: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl) from the newest
database, here the signed-off block: run 7 after its ECO.

## Targets and results

The table compares the targets of the specification with the latest
figures. Run numbers refer to the run table in `runs/runs.rst`. Run 7 is
the flow of commit 34f4fed (RTL frozen at 2aa1f2f) from synthesis to the
routed, extracted database and GDS; its ECO (`make eco`, flow/eco.tcl of
commit e3d08c4) adds 26 clock-pin buffers on early port registers and 73
hold buffers, and reroutes the changed nets. Sign-off figures come from the
whole `signoff run signoff/fbc.toml --record` on the ECO's database and
GDS, with the configuration of commit ee32865 (`runs/signoff_eco7.rst`;
verdict SIGNOFF PASS, `signoff/pending` empty).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +5.5 ps, TNS 0 (worst inside the decoder's scan counter) | sign-off slack, run 7 + ECO |
| Hold at FF | slack >= 0 | +2.7 ps func, +0.7 ps shift (`m_ref_rdata` into the fetcher's skid buffer) | sign-off slack, run 7 + ECO |
| Shift-mode outputs | slack >= 0 | +4.79 ns | sign-off slack, run 7 + ECO |
| Port register skew | within 5% of the period (45.45 ps) | 43.9 ps at SS, 0 of 2,017 registers over | sign-off clocks, run 7 + ECO |
| Clock pin slew at TT | <= 60 ps | 48.9 ps | sign-off clocks, run 7 + ECO |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals, FEATURE register |
| Cells (plan about 50,000, ceiling 100,000) | <= 100,000 | 64,046 synthesized, 84,368 routed | sign-off size and placement, run 7 + ECO |
| Starting utilization | 52% | 52.0% (52.4% with taps), 57.9% routed | floorplan report and sign-off placement, run 7 + ECO |
| Die | 2:1, north edge long | 277.56 x 138.78 um, 38,520 um2 | sign-off placement |
| Macros | 14 x fakeram_256x64, no 256x128 | 14, halos 1.5 um, upright pairs | sign-off macros, floorplan check |
| Routing, DRC, LVS, antennas | clean | 0 router violations; DRC, LVS (metal and vias traced) and routing pass; the kit states no antenna rules | sign-off routing, drc, lvs, antenna, run 7 + ECO |
| Static IR drop | <= 3% per rail | 1.78% VDD (12.5 mV), 1.42% VSS | sign-off ir, run 7 + ECO |
| Power, workload at 909 ps | | 70.3 mW (macros 51.5 mW) | sign-off power, run 7 + ECO |
| SLVT share | <= 35% | 2.0% | Vt check, run 7 + ECO |
| Scan | 16 chains | 15 of 755 to 756 on core_clk, 1 of 103 on pclk, shift simulated | scan shift check, run 7 + ECO |
| Strip read depth | <= 4 gates | 2 | strip depth check |
| Equivalence, RTL match, gate simulation, crossings | pass | pass (rtl with the residual array under [[retimed]]) | sign-off, run 7 + ECO |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage, run 7 + ECO |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off mutants, run 7 + ECO |

## Status

The block is signed off: the whole sign-off of run 7 after its ECO reads
SIGNOFF PASS, 28 checks passed and none open (`runs/signoff_eco7.rst`).
The full-size design with all fourteen macros and scan is routed at
909 ps; setup at SS is met by 5.5 ps, hold at FF by 0.7 ps (shift) and
2.7 ps (func), and the port registers lie within 43.9 ps of the mean clock
arrival. The project's own checks (floorplan, scan shift, four-state reset,
strip read depth, Vt mix) pass on the same database.

Run 7's own route had left hold 3.5 ps short at FF on 9 scan-in endpoints
(5.5 ps on 25 in shift mode) and port skew at 48.2 ps. The scripted ECO on
the extracted parasitics mends both; its incremental detailed route
converged once the tree's non-default spacing rule was taken off the
routed clock nets, whose untouched wires the router otherwise flagged
(483 of 498 markers). Run records in `runs/` give the cause and fix of
every run that decided something.

The signed-off netlist of run 7 cannot be rebuilt (`runs/synth_repeat.rst`).
Run 10 is the committed flow from an empty build folder (commit 15ef309,
`runs/flow_run10.rst`): synthesis 64,046 cells; placement +0.8 ps setup;
clock tree -19.0 ps; global route -7.8 ps setup (TNS -15.2 ps) on the
`m_ref_rvalid` paths below, +10.0 ps hold, no congested gcell, 83,732
cells. Its detailed route ended with 0 violations, fully routed (189 minutes); its extraction, ECO and sign-off were not run. Run 10 has no sign-off yet. The ECO now also mends
setup by Vt swaps in place, without new wiring, and buffers hold to 10 ps
instead of 6 (commit d007bcf); its edit stage, tried on run 10's global
route with global-route parasitics, took setup from -7.8 to +5.2 ps with 18
swaps and left hold at +10.0 ps. It has not yet run on a routed block.

Known weaknesses, each also in the run records or the design review:

* The R skid buffer of the fetcher was enabled by `m_ref_rvalid`, a late
  input that fanned out to 512 data registers, as the W output register was
  by `m_out_wready` before the RTL freeze. Run 8 missed setup on it by
  40.9 ps at global route once hold buffers landed on the beat register's D
  pins (`runs/flow_run7.rst`), and run 10 by 7.8 ps on the same paths
  (`runs/flow_run10.rst`). Since commit 265e2c7 the buffer takes rdata in
  every cycle and `m_ref_rvalid` reaches four registers
  (`runs/rtl_r_skid.rst`); no flow beyond synthesis has run on that RTL.
* The decoder's residual array is compared by the rtl check over random
  cycles, not by name: synthesis merges its sixteen 8-bit words into two
  64-bit words with other names, listed under [[retimed]] in the sign-off
  configuration. The word-by-word mapping that keeps the names (run 8)
  returns with the next synthesis.
* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* One mutant survives in the sign-off of the ECO's layout (control group,
  19 of 20): `core_state_q == CORE_RUN` stuck at 1 in the APB bridge's
  acknowledge load condition. It differs from the design only if the
  synchronized resync request reaches the core side during an access. The
  resync proof of the control unit tests shows that this never happens
  from any power-up state while core_clk runs at least as fast as pclk, so
  the mutant is equivalent at the ports; the sign-off's own proof still
  leaves it undecided (`runs/mutant_bridge_ack.rst`). The proof assumes
  two-stage synchronizers that resolve in one cycle; with a first stage that
  may resolve a cycle late it fails at the rated clocks, and whether an
  access is then replayed was not settled. A bench of the bridge alone
  performed accesses twice with core_clk at 16 ns or slower against pclk at
  10 ns, and the specification states no bound on the ratio. In run 7's
  sign-off a second one survived, bit 2 of the 6-bit `rs_delta_sum`
  inverted in the comparison with 31, which never moves the sum across 31
  and so is equivalent to the design.
* Hold at FF is met by 0.7 ps in shift mode and 2.7 ps in func, on the
  `m_ref_rdata` input path into the fetcher's skid buffer. The ECO's own
  estimate put that path at 6 ps or more, so it added nothing there; its
  margin is now 10 ps (commit d007bcf), not yet run on a routed block.
* The port registers lie within 43.9 ps of the mean clock arrival at SS
  after the ECO, inside the 45.45 ps limit but not within the 30 ps for the
  earliest register that the clock tree aims at on placement estimates.
* The ECO takes the tree's non-default spacing rule off the clock nets
  before its route (the stored wires keep their spacing); a clock net
  that the ECO reroutes gets the default rule.
* The global-route hold repair of run 7 added about 7,600 buffers under its
  20 ps margin (2.6% of the cell area).
* The cell count is about 30% over the plan's estimate at either lane count
  (run record `runs/lanes.rst`).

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
the ECO's layout, the signed-off one. `make views` writes the hand-off
views of the signed-off block under `build/fbc_eco/views/`: Liberty at SS, TT and FF (one session a corner, from
the constraints without set_driving_cell), SDC by mode, SPEF, the abstract
LEF, the netlist, the GDS and the north-edge pin order. The kit set-up
script is `flow/kit_setup.sh`. Stages are keyed on the content of
their inputs, so an unchanged stage is not rerun. Synthesis runs in two
Yosys sessions, so that the netlist repeats exactly (`runs/synth_repeat.rst`),
and the OpenROAD stages run on a fixed thread count (`NUM_CORES`, 8 by
default). In run 10 the stages up to the clock tree repeated exactly from
one start to the next; the global route's repairs did not
(`runs/flow_run10.rst`). `LANES` defaults to the top's parameter (4).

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
