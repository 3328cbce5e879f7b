# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 6 at global route: placement density, macros and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl) from the newest
database, here the global route of run 6.

## Targets and results

The table compares the targets of the specification with the latest
figures. Run numbers refer to the run table in `runs/runs.rst`. Run 6 is the
flow of commit 8e79053 from synthesis to the routed, extracted database and
GDS. Sign-off figures come from the whole `signoff run signoff/fbc.toml` on
that database (SIGNOFF FAIL before the open items were listed; every miss is
in `signoff/pending`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | -30.9 ps, 238 endpoints (m_out_wready into the W register) | sign-off slack, run 6 |
| Hold at FF | slack >= 0 | -8.0 ps func, -10.0 ps shift (scan-in paths) | sign-off slack, run 6 |
| Shift-mode outputs | slack >= 0 | -3.99 ns, reset bypass to gated ports | sign-off slack, run 6 |
| Port register skew | within 5% of the period | 48.3 ps against 45.45 ps (38 of 2,016) | sign-off clocks, run 6 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals, FEATURE register |
| Cells (plan about 50,000, ceiling 100,000) | <= 100,000 | 65,141 synthesized, 76,076 routed | sign-off size, run 6 |
| Starting utilization | 52% | 51.9% (52.3% with taps), 55.4% routed | run 6 |
| Die | 2:1, north edge long | 278.10 x 139.05 um, 38,670 um2 | sign-off placement |
| Macros | 14 x fakeram_256x64, no 256x128 | 14, halos 1.5 um, upright pairs | sign-off macros, floorplan check |
| Routing, DRC, LVS, antennas | clean | pass | sign-off routing, drc, lvs, antenna |
| Static IR drop | <= 3% per rail | pass (each SRAM at 1.5 mW) | sign-off ir |
| Power, workload at 909 ps | | 69.5 mW | sign-off power |
| SLVT share | <= 35% | 1.9% | run 6, Vt check |
| Scan | 16 chains | 15 of 755 to 756 on core_clk, 1 of 103 on pclk, shift simulated | run 6, scan shift check |
| Strip read depth | <= 4 gates | 2 | strip depth check |
| Equivalence, gate simulation, crossings | pass | pass; rtl check open (116 decoder registers) | sign-off |
| Coverage | 90% lines and branches | pass | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off mutants |

## Status

The block is not signed off. The full-size design with all fourteen
macros is routed at 909 ps with scan inserted, and the whole sign-off run
on it passes routing, DRC, LVS, antennas, grid, IR drop, power,
equivalence, gate-level simulation and crossings. It misses setup at SS by
30.9 ps, hold at FF by 10.0 ps, port-register skew by 2.9 ps and the
shift-mode reset bypass paths, and the rtl check reports 116 decoder
registers whose next state differs from the RTL. `signoff/pending` lists
each with its figure and cause. The scripted ECO stage on the routed
database (`make eco`) is the next step for the timing misses and was not
run yet. Hand-off views (`make views`) were not written from this
database. Run records in `runs/` give the cause and fix of every run that
decided something.

Known weaknesses, each also in the run records or the design review:

* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* One mutant survives: the acknowledge load condition of the APB bridge in
  states that the pclk side never overlaps with a resync request, so no port
  behaviour changes.
* The cell count is about 30% over the plan's estimate at either lane count
  (run record `runs/lanes.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks the committed test cases
against their generator, runs the unit benches, runs `signoff` on the
function groups (lock, design, bench, coverage, mutants), takes the flow
through global placement with the floorplan check, runs `signoff --early` on
that database, and runs the project's own checks and their bad-input tests.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and the project's own checks. `make views` writes the
hand-off views under `build/fbc/views/`. Stages are keyed on the content of
their inputs, so an unchanged stage is not rerun. `LANES` defaults to the
top's parameter (4).

Tools: the installed `signoff` command (the project's sign-off, required),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The kit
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
