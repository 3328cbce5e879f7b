# Rudderfish-FBC

Rudderfish-FBC is the delta-compressing camera frame writer of an automotive
recording SoC. It takes YUV 4:2:2 frames of up to twelve cameras on a 128-bit
AXI4-Stream, cuts each four-line strip into 8x4 tiles, codes every tile as
skip, delta (against the camera's last key frame, read back over a 256-bit
AXI4 master), intra or raw, and writes payload and per-tile headers over a
256-bit AXI4 write master. A 32-bit APB slave holds the frame descriptor and
the camera table. The block is one flat level, `fbc`, on ASAP7 at 1.1 GHz,
with fourteen `fakeram_256x64` macros and full scan.

![Layout of the routed block](runs/layout.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
