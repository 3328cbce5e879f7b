#!/usr/bin/env bash
# =============================================================================
# run_bench.sh  Build the testbench with Verilator and run every run
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# LANES=8 in the environment builds the eight-lane block in a folder of its own
lanes=${LANES:-4}
build=build/bench/obj
if [ "$lanes" != 4 ]; then
  build=build/bench/obj_lanes$lanes
fi
mkdir -p "$build"

# Sources and runs from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

# The bench keeps the design's parameters, as sign-off requires, so another
# lane count is built from a copy of the top with its default changed
if [ "$lanes" != 4 ]; then
  sed "s/^  parameter int LANES = 4\$/  parameter int LANES = $lanes/" rtl/fbc.sv > "$build/fbc.sv"
  grep -q "^  parameter int LANES = $lanes\$" "$build/fbc.sv" \
    || { echo "rtl/fbc.sv: no LANES default of 4 to change"; exit 1; }
  rtl=("${rtl[@]/#rtl\/fbc.sv/$build/fbc.sv}")
fi
bench=(tb/fbc_tb_pkg.sv $(ls tb/fbc_tb_*.sv | grep -v fbc_tb_pkg.sv) tb/fbc_tb.sv)
# Runs named on the command line, one plusargs string each, replace the list
if [ $# -gt 0 ]; then
  runs=("$@")
fi

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fbc_tb -Mdir "$build" -o fbc_tb \
  tb/models/*.sv "${rtl[@]}" "${bench[@]}" > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-zA-Z0-9_\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/fbc_tb" $run +period_ns=0.909 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf "%-28s %6.2f s  %s\n" "$run" "$seconds" "${last:-no verdict, see $log}"
  grep -h "^FIGURE" "$log" | sed 's/^/    /' || true
  case "$last" in "BENCH PASS") ;; *) failed=1 ;; esac
done
exit $failed
