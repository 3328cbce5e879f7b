#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh    Project checks against bad inputs
# ------------------------------------------------------------------------------
# run.sh [PLACED_DB]   the bad netlists are made from this database
set -uo pipefail
cd "$(dirname "$0")/../.."

placed="${1:-build/fbc/4_place.odb}"
work=build/verif/tests
rm -rf "$work"
mkdir -p "$work"
failures=0

# A case passes when its check fails with the expected line
expect() {
  local name="$1" pattern="$2"
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "PASS $name: $(grep -m 1 -E "$pattern" "$work/$name.log" | sed 's/^ *//')"
  else
    echo "FAIL $name: expected a failure with '$pattern', exit status $status, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------------------
# Bad netlists
# ------------------------------------------------------------------------------
if [ ! -f "$placed" ]; then
  echo "FAIL inputs: cannot read $placed"
  exit 1
fi
SCAN_INPUT="$placed" SCAN_WORK="$work" \
  openroad -no_init -exit -threads 3 scripts/check_scan_shift.tcl > "$work/trace.log" 2>&1
if [ ! -s "$work/members.txt" ] || [ -s "$work/faults.txt" ]; then
  echo "FAIL inputs: $placed does not trace cleanly, see $work/trace.log"
  exit 1
fi
python3 tests/scripts/bad_inputs.py "$work/netlist.v" "$work/members.txt" "$work/bad" \
  || { echo "FAIL inputs: bad netlists not written"; exit 1; }

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
expect scan_broken 'chain 5: the path ends after' \
  scripts/check_scan_shift.sh "$work/bad/scan_broken.v" "$work/scan_broken"
expect scan_swapped 'chain 3: ends at scan_out\[15\]' \
  scripts/check_scan_shift.sh "$work/bad/scan_swapped.v" "$work/scan_swapped"
expect scan_enable_low '^ +7 +[0-9]+ .* FAIL$' \
  scripts/check_scan_shift.sh "$work/bad/scan_enable_low.v" "$work/scan_enable_low"
expect strip_deep 'FAIL strip read depth: 1 rd_out pins reach a flop through more than 4' \
  scripts/check_strip_read_depth.sh "$work/bad/strip_deep.v"
expect vt_slvt 'FAIL vt mix: SLVT is [0-9.]+% of [0-9]+ cells, above 35%' \
  scripts/check_vt_mix.sh "$work/bad/vt_slvt.v"

# The AR valid register of an RTL copy loses its reset
mkdir -p "$work/rtl_no_reset"
cp rtl/*.sv "$work/rtl_no_reset/"
line="      ar_valid_q    <= 1'b0;"
if [ "$(grep -cxF "$line" "$work/rtl_no_reset/fbc_ref_fetch.sv")" -ne 1 ]; then
  echo "FAIL reset_x_no_reset: the reset of ar_valid_q is not one line of fbc_ref_fetch.sv"
  failures=$((failures + 1))
else
  grep -vxF "$line" rtl/fbc_ref_fetch.sv > "$work/rtl_no_reset/fbc_ref_fetch.sv"
  expect reset_x_no_reset 'core outputs unknown: .* arvalid x' \
    scripts/check_reset_x.sh "$work/rtl_no_reset" "$work/reset_x"
fi

# The plan table of a copy of the placement report names a unit that the
# design lacks, and drops the writer
row="  south_west        2.160    2.160  112.160   32.148  u_ref_decoder u_regs u_apb_bridge"
if [ "$(grep -cxF "$row" scripts/report_placement.tcl)" -ne 1 ]; then
  echo "FAIL placement_plan: the south-west row is not one line of report_placement.tcl"
  failures=$((failures + 1))
else
  sed -e "s/^$row\$/$row u_lens_shading/" scripts/report_placement.tcl > "$work/report_unknown_unit.tcl"
  sed -e '/^  [a-z_]* *[0-9.]* /s/ u_writer//' scripts/report_placement.tcl \
    > "$work/report_no_writer.tcl"
  expect placement_unknown_unit 'FAIL u_lens_shading of the plan has no cells' \
    env PLACED_DB="$placed" PLACEMENT_REPORT="$work/placement_unknown_unit.txt" \
    openroad -no_init -exit -threads 3 "$work/report_unknown_unit.tcl"
  expect placement_no_region 'FAIL u_writer has no region in the plan' \
    env PLACED_DB="$placed" PLACEMENT_REPORT="$work/placement_no_region.txt" \
    openroad -no_init -exit -threads 3 "$work/report_no_writer.tcl"
fi

if [ "$failures" -ne 0 ]; then
  echo "tests/scripts: $failures cases failed"
  exit 1
fi
echo "tests/scripts: all cases passed"
