# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Run 7 routed: placement density, macros, M4 and M5 wiring and north pins](runs/layout.png)

The picture is written by `make picture` (flow/picture.tcl) from the newest
database, here the routed block of run 7.

## Targets and results

The table compares the targets of the specification with the latest
figures. Run numbers refer to the run table in `runs/runs.rst`. Run 7 is
the flow of commit 34f4fed (RTL frozen at 2aa1f2f) from synthesis to the
routed, extracted database and GDS. Sign-off figures come from the whole
`signoff run signoff/fbc.toml --record` on that database, with the
configuration of commit 4308731 (`runs/signoff_run7.rst`; verdict
SIGNOFF OPEN, the open items in `signoff/pending`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 909 ps, 5% OCV | slack >= 0 | +5.5 ps, TNS 0 (worst inside the decoder's scan counter) | sign-off slack, run 7 |
| Hold at FF | slack >= 0 | **-3.5 ps func (9 endpoints), -5.5 ps shift (25), scan-in paths; open** | sign-off slack, run 7 |
| Shift-mode outputs | slack >= 0 | +4.79 ns | sign-off slack, run 7 |
| Port register skew | within 5% of the period (45.45 ps) | **48.2 ps, 4 of 2,017 registers over; open** | sign-off clocks, run 7 |
| Clock pin slew at TT | <= 60 ps | 48.9 ps | sign-off clocks, run 7 |
| Tile rate, cycles per tile over 3 + 32/LANES | <= 1.0 | 10.977 / 11 = 0.998 | sign-off goals, bench workload |
| Ingest latency, last beat to staging | <= 16 cycles | 9 | sign-off goals, bench workload |
| LANES | 4 to 8 | 4 | sign-off goals, FEATURE register |
| Cells (plan about 50,000, ceiling 100,000) | <= 100,000 | 64,046 synthesized, 84,269 routed | sign-off size and placement, run 7 |
| Starting utilization | 52% | 52.0% (52.4% with taps), 57.8% routed | floorplan report and sign-off placement, run 7 |
| Die | 2:1, north edge long | 277.56 x 138.78 um, 38,520 um2 | sign-off placement |
| Macros | 14 x fakeram_256x64, no 256x128 | 14, halos 1.5 um, upright pairs | sign-off macros, floorplan check |
| Routing, DRC, LVS, antennas | clean | 0 router violations; DRC, LVS (metal and vias traced) and routing pass; the kit states no antenna rules | sign-off routing, drc, lvs, antenna, run 7 |
| Static IR drop | <= 3% per rail | 1.78% (12.5 mV) | sign-off ir, run 7 |
| Power, workload at 909 ps | | 70.2 mW | sign-off power, run 7 |
| SLVT share | <= 35% | 2.0% | Vt check, run 7 |
| Scan | 16 chains | 15 of 755 to 756 on core_clk, 1 of 103 on pclk, shift simulated | scan shift check, run 7 |
| Strip read depth | <= 4 gates | 2 | strip depth check |
| Equivalence, RTL match, gate simulation, crossings | pass | pass (rtl with the residual array under [[retimed]]) | sign-off, run 7 |
| Coverage | 90% lines and branches | 98.6% lines, 97.8% branches | sign-off coverage, run 7 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off mutants, run 7 |

## Status

The block is not signed off: the whole sign-off of run 7 reads SIGNOFF
OPEN, with 26 checks passed and two open. The full-size design with all
fourteen macros and scan is routed at 909 ps; setup at SS is met (+5.5 ps),
and routing, DRC, LVS, grid, IR drop, power, equivalence, the RTL match,
gate-level simulation, crossings, coverage and mutants pass. Open, each
with its figure and cause in `signoff/pending`:

* hold at FF, -3.5 ps on 9 scan-in endpoints in func and -5.5 ps on 25 in
  shift mode;
* port-register skew, 48.2 ps against 45.45 ps, four registers that start
  or end scan chains or lie on AXI port paths.

The scripted ECO (`make eco`, flow/eco.tcl of commit 321c9da) targets both
on the extracted parasitics of run 7: 26 clock-pin buffers on the port
registers more than 44 ps early and 73 hold buffers, after which its timing
estimate read setup +5.5 ps and hold +6.0 ps at FF. Its incremental detailed
route of the 176 changed nets did not converge within the time of this
work (600 and then 498 violations after the first two iterations of about
13 minutes each), so the ECO is not part of the sign-off yet
(`runs/signoff_run7.rst`). Run records in `runs/` give the cause and fix of
every run that decided something.

Known weaknesses, each also in the run records or the design review:

* The R beat register of the fetcher is enabled by `m_ref_rvalid`, a late
  input that fans out to 256 registers, as the W output register was by
  `m_out_wready` before the RTL freeze. Run 7 met it by its placement (the
  worst SS paths lie elsewhere); run 8, with a different synthesis, missed
  it by 40.9 ps at global route once hold buffers landed on the beat
  register's D pins (`runs/flow_run7.rst`). The next RTL change makes
  `m_ref_rvalid` select a precomputed beat instead.
* The decoder's residual array is compared by the rtl check over random
  cycles, not by name: synthesis merges its sixteen 8-bit words into two
  64-bit words with other names, listed under [[retimed]] in the sign-off
  configuration. The word-by-word mapping that keeps the names (run 8)
  returns with the next synthesis.
* The four-state reset check passes on the synthesized netlist only with the
  power-up rule of the specification (the core reset outlasting four pclk
  cycles of `presetn`). A shorter power-up core reset lets the APB bridge's
  core side sample unreset pclk flip-flops.
* Two mutants survive. One inverts bit 2 of the 6-bit `rs_delta_sum` in the
  comparison with 31, which never moves the sum across 31, so it is
  equivalent to the design. The other changes the acknowledge load
  condition of the APB bridge in states that the pclk side never overlaps
  with a resync request, so no port behaviour changes.
* The global-route hold repair of run 7 added about 7,600 buffers under its
  20 ps margin (2.6% of the cell area).
* The cell count is about 30% over the plan's estimate at either lane count
  (run record `runs/lanes.rst`).

The RTL is frozen at commit 2aa1f2f (`runs/rtl_freeze.rst`); a later RTL
change needs a reason from a report, a review finding or a failing test.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, checks the committed test cases
against their generator, runs the unit benches, runs `signoff` on the
function groups (lock, design, bench, coverage, mutants), takes the flow
through global placement with the floorplan check, runs `signoff --early` on
that database, and runs the project's own checks and their bad-input tests.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and the project's own checks on the routed block. `make eco`
runs the scripted timing ECO on a copy of the routed block in
`build/fbc_eco` (see Status). `make views` writes the hand-off views of the
routed block under `build/fbc/views/`: Liberty at SS, TT and FF (one session a corner, from
the constraints without set_driving_cell), SDC by mode, SPEF, the abstract
LEF, the netlist, the GDS and the north-edge pin order. The kit set-up
script is `flow/kit_setup.sh`. Stages are keyed on the content of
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
