#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_vt_mix.sh    SLVT share of a database or netlist
# ------------------------------------------------------------------------------
# check_vt_mix.sh DESIGN   a .odb or a .v netlist
set -uo pipefail
cd "$(dirname "$0")/.."

design="${1:-}"
[ -n "$design" ] || { echo "FAIL vt mix: no design given"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL vt mix: openroad is not installed"; exit 1; }
mkdir -p build/verif/vt_mix
log="build/verif/vt_mix/$(basename "$design").log"

VT_INPUT="$design" openroad -no_init -exit -threads 3 scripts/check_vt_mix.tcl > "$log" 2>&1
status=$?
if grep -q "^Vt " "$log"; then
  sed -n '/^Vt /,$p' "$log"
else
  grep "^\(PASS\|FAIL\) vt mix" "$log" || echo "FAIL vt mix: no verdict, see $log"
fi
[ $status -eq 0 ] && grep -q "^PASS vt mix" "$log"
