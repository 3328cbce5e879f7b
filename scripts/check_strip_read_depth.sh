#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_strip_read_depth.sh    Strip-read gate depth of each design given
# ------------------------------------------------------------------------------
# check_strip_read_depth.sh DESIGN...   each a .odb or a .v netlist
set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -gt 0 ] || { echo "FAIL strip read depth: no design given"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL strip read depth: openroad is not installed"; exit 1; }
mkdir -p build/verif/strip_depth

failed=0
for design in "$@"; do
  log="build/verif/strip_depth/$(basename "$design").log"
  echo "== $design"
  DEPTH_INPUT="$design" openroad -no_init -exit -threads 3 scripts/check_strip_read_depth.tcl > "$log" 2>&1
  status=$?
  if grep -q "^rule:" "$log"; then
    sed -n '/^rule:/,$p' "$log"
  else
    grep "^\(PASS\|FAIL\) strip read depth" "$log" || echo "FAIL strip read depth: no verdict, see $log"
  fi
  if [ $status -ne 0 ] || ! grep -q "^PASS strip read depth" "$log"; then
    failed=1
  fi
done
exit $failed
