#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_scan_shift.sh    Scan shift simulation through every chain
# ------------------------------------------------------------------------------
# check_scan_shift.sh DESIGN [WORK]   DESIGN is a stitched .odb or .v netlist
set -uo pipefail
cd "$(dirname "$0")/.."

design="${1:-}"
work="${2:-build/verif/scan_shift}"

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -n "$design" ] || fail "no design given"
[ -f "$design" ] || fail "cannot read $design"
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
case "$work" in
  build/*) ;;
  *) fail "work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------
SCAN_INPUT="$design" SCAN_WORK="$work" \
  openroad -no_init -exit -threads 3 scripts/check_scan_shift.tcl > "$work/trace.log" 2>&1 \
  || fail "chain trace stopped, see $work/trace.log"
[ -s "$work/chains.txt" ] || fail "chain trace wrote no chains, see $work/trace.log"

echo "chain  clock     length  inverters  polarity  first, last"
cat "$work/chains.txt"
grep "^traced" "$work/trace.log"
if [ -s "$work/faults.txt" ]; then
  sed 's/^/  /' "$work/faults.txt"
  fail "$(wc -l < "$work/faults.txt") structural faults, chains not simulated"
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Functions and flops come from the kit's Liberty. Yosys leaves out the clock
# gate, and the SRAM only needs its pins, since it holds no scan state.
yosys -q -p "read_liberty -ignore_miss_func -overwrite $(ls build/kit/lib/asap7sc7p5t_*_TT_*.lib | tr '\n' ' '); \
  write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "Liberty models not written, see $work/cells.log"

while read -r master; do
  grep -q "^module $master(" "$work/cells.v" && continue
  case "$master" in
    ICG*)
      cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
      ;;
    fakeram_256x64)
      cat <<EOF
module $master (input clk, input ce_in, input we_in, input [7:0] addr_in,
                input [63:0] wd_in, output [63:0] rd_out);
  assign rd_out = 64'bx;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      echo "module $master (); endmodule"
      ;;
    *)
      echo "no model for $master" >&2
      exit 1
      ;;
  esac
done < "$work/masters.txt" > "$work/models.v" || fail "no model for a master in $work/masters.txt"

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------
iverilog -g2012 -o "$work/shift.vvp" -s check_scan_shift_tb \
  scripts/check_scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/models.v" \
  > "$work/compile.log" 2>&1 || fail "netlist does not compile, see $work/compile.log"
vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
sed -n '/^chain  length/,/scan shift/p' "$work/shift.log"
grep -q "^PASS scan shift" "$work/shift.log" || fail "see $work/shift.log"
