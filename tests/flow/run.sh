#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh    Floorplan check against good and bad inputs
# ------------------------------------------------------------------------------
# run.sh [PLACED_DB]
set -uo pipefail

placed="${1:-build/fbc/4_place.odb}"
export FLOORPLAN_DB="${FLOORPLAN_DB:-$(dirname "$placed")/2_floorplan.odb}"
work="$(dirname "$placed")/tests"
mkdir -p "$work"
failures=0

check() {
  env "$@" openroad -no_init -exit -threads "${NUM_CORES:-8}" scripts/check_floorplan.tcl 2>&1
}

expect() {
  local name="$1" status="$2" want="$3" log="$4"
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" != pass ] && [ "$status" -ne 0 ] && grep -q "^FAIL $want" "$log"; }; then
    echo "PASS $name"
  else
    echo "FAIL $name: expected ${want}, exit status $status, see $log"
    failures=$((failures + 1))
  fi
}

# Good inputs
check PLACED_DB="$placed" > "$work/good.log"
expect good_inputs $? pass "$work/good.log"

# Settings that put signals on M8
sed 's/^set max_signal_layer .*/set max_signal_layer M8/' flow/settings.tcl > "$work/settings_m8.tcl"
check PLACED_DB="$placed" SETTINGS="$work/settings_m8.tcl" > "$work/settings_m8.log"
expect signal_layer_m8 $? settings/signal_layers "$work/settings_m8.log"

# Settings with a die one row taller than the frozen outline
sed 's/^set die_height .*/set die_height 139.05/' flow/settings.tcl > "$work/settings_tall.tcl"
check PLACED_DB="$placed" SETTINGS="$work/settings_tall.tcl" > "$work/settings_tall.log"
expect outline_tall $? settings/outline "$work/settings_tall.log"

# Database with the first north pin moved to the east end of the edge
MOVE_FROM="$placed" MOVE_TO="$work/moved_pin.odb" \
  openroad -no_init -exit tests/flow/move_pin.tcl > "$work/moved_pin.log" 2>&1
mv_status=$?
if [ "$mv_status" -ne 0 ] || [ ! -s "$work/moved_pin.odb" ]; then
  echo "FAIL moved_pin: the bad database was not written, see $work/moved_pin.log"
  failures=$((failures + 1))
else
  check PLACED_DB="$work/moved_pin.odb" > "$work/moved_pin_check.log"
  expect moved_pin $? pins/north_order "$work/moved_pin_check.log"
fi

if [ "$failures" -ne 0 ]; then
  echo "tests/flow: $failures cases failed"
  exit 1
fi
echo "tests/flow: all cases passed"
