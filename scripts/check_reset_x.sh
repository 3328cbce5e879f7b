#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_reset_x.sh    Four-state reset simulation in Icarus
# ------------------------------------------------------------------------------
# check_reset_x.sh [--power-up-rule=always|netlist|never] [SOURCE] [WORK]
#   SOURCE is an RTL folder (default rtl) or a gate-level .v netlist
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL reset x: $*"
  exit 1
}

power_up_rule=always
while [ $# -gt 0 ]; do
  case "$1" in
    --power-up-rule=*) power_up_rule="${1#*=}" ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
  shift
done
case "$power_up_rule" in
  netlist|always|never) ;;
  *) fail "--power-up-rule takes netlist, always or never, not $power_up_rule" ;;
esac

source="${1:-rtl}"
work="${2:-build/verif/reset_x/$(basename "$source" .v)}"

for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
case "$work" in
  build/*) ;;
  *) fail "work folder $work is not under build/" ;;
esac
rm -rf "$work"
mkdir -p "$work"
models=(tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv)

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
# Icarus 13 cannot elaborate indices that vary into multi-dimensional packed
# arrays, which fbc_packer uses throughout. That module is simulated from the
# Yosys translation of its own source (procedures only, no optimization), whose
# muxes pass X at least as far as the RTL would.
translated=(fbc_packer)

if [ -d "$source" ]; then
  netlist=0
  mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') \
    || fail "design.json lists no files"
  sources=()
  for file in "${files[@]}"; do
    file="$source/${file#rtl/}"
    [ -f "$file" ] || fail "cannot read $file"
    module=$(basename "$file" .sv)
    if [[ " ${translated[*]} " == *" $module "* ]]; then
      yosys -q -p "read_liberty -lib build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
        read_slang -D SYNTHESIS --ignore-assertions $source/fbc_pkg.sv $source/fbc_clock_gate.sv $file --top $module; \
        proc; write_verilog -noattr $work/$module.v" > "$work/$module.log" 2>&1 \
        || fail "no translation of $module, see $work/$module.log"
      echo "note: $module is simulated from its Yosys translation"
      file="$work/$module.v"
    fi
    sources+=("$file")
  done

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
elif [ -f "$source" ]; then
  netlist=1
  yosys -q -p "read_liberty -ignore_miss_func -overwrite $(ls build/kit/lib/asap7sc7p5t_*_TT_*.lib | tr '\n' ' '); \
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "Liberty models not written, see $work/cells.log"
  sources=("$source" "$work/cells.v")
else
  fail "cannot read $source"
fi

# ------------------------------------------------------------------------------
# Power-up rule
# ------------------------------------------------------------------------------
# The integration notes' rule holds the core reset until presetn has been
# asserted for four pclk cycles, so the bridge's core side never samples
# pclk flops that are not yet reset. The default applies it everywhere;
# netlist applies it to netlists only, and never keeps no order.
plusargs=()
if [ "$power_up_rule" = always ] || { [ "$power_up_rule" = netlist ] && [ "$netlist" = 1 ]; }; then
  plusargs=(+core_reset_cycles=48)
  echo "note: power-up rule applied, core reset of 48 cycles"
else
  echo "note: no power-up rule, core reset of 4 cycles"
fi

# ------------------------------------------------------------------------------
# Unreset bridge flops
# ------------------------------------------------------------------------------
# These flops have no reset by design and hold 0 or 1 in silicon. At gate
# level an X in them never resolves, so each gets a random value once its
# domain's logic is in reset. Every other flop starts as X. Synthesis names
# the prdata_q flops after the apb_prdata output that they drive.
#
# The pclk flops also start random at power-up. Until the pclk domain's
# logic is in reset they are loaded from the unreset state around them,
# which is X in simulation and 0 or 1 in silicon, so each X that one of them
# takes in that window is replaced by a random value at once.
pclk_flops=(request_q align_q held_write_q held_addr_q held_wdata_q held_strb_q prdata_q:apb_prdata)
core_flops=(acknowledge_q echo_q held_rdata_q reg_write reg_addr reg_wdata reg_strb)

# Prints the hierarchical name of each register or flop, one a line
flop_names() {
  local entry rtl_name gate_name instances count
  for entry in "$@"; do
    rtl_name="${entry%%:*}"
    gate_name="${entry##*:}"
    if [ "$netlist" = 0 ]; then
      echo "check_reset_x_tb.dut.u_apb_bridge.$rtl_name"
      continue
    fi
    instances=$(grep -oE "^ *(DFF|SDF)\w+ +\\\\u_apb_bridge\.$gate_name(\[[0-9]+\])?(\\\$\S*)? " "$source" \
      | awk '{print $2}')
    count=$(echo "$instances" | grep -c .)
    [ "$count" -gt 0 ] || { echo "missing $rtl_name"; return; }
    echo "$instances" | while read -r instance; do
      echo "check_reset_x_tb.dut.$instance .IQN"
    done
  done
}

assignments() {
  flop_names "$@" | while read -r name; do
    case "$name" in
      "missing "*) echo "$name" ;;
      *) echo "    $name = \$urandom;" ;;
    esac
  done
}

# One process for each pclk flop, which replaces an X taken before the
# domain's logic is in reset
resolutions() {
  flop_names "$@" | while read -r name; do
    case "$name" in
      "missing "*) ;;
      *) echo "  always @($name) if (!apb_in_reset && ((^$name) === 1'bx)) begin $name = \$urandom; resolved++; end" ;;
    esac
  done
}

pclk_lines=$(assignments "${pclk_flops[@]}")
core_lines=$(assignments "${core_flops[@]}")
pclk_resolutions=$(resolutions "${pclk_flops[@]}")
missing=$(printf '%s\n%s\n' "$pclk_lines" "$core_lines" | sed -n 's/^missing //p' | tr '\n' ' ')
[ -z "$missing" ] || fail "no flops u_apb_bridge.{${missing% }} in $source"
echo "note: $(printf '%s\n%s\n' "$pclk_lines" "$core_lines" | grep -c urandom) bridge flops start random" \
  "($((${#pclk_flops[@]} + ${#core_flops[@]})) registers)"

cat > "$work/unreset.sv" <<SV
module check_reset_x_unreset;
  bit apb_in_reset = 0;
  int resolved = 0;
  initial begin
    @(check_reset_x_tb.core_logic_reset);
$core_lines
  end
  initial begin
$pclk_lines
    @(check_reset_x_tb.apb_logic_reset);
    apb_in_reset = 1;
    \$display("note: %0d unknown values of unreset pclk flops resolved before the pclk reset", resolved);
$pclk_lines
  end
$pclk_resolutions
endmodule
SV

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
iverilog -g2012 -o "$work/reset_x.vvp" -s check_reset_x_tb -s check_reset_x_unreset \
  scripts/check_reset_x_tb.sv "$work/unreset.sv" "${models[@]}" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { grep -m 5 -i "error" "$work/compile.log"; fail "$source does not compile, see $work/compile.log"; }
vvp -n "$work/reset_x.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
grep -E "^(note|ERROR|PASS|FAIL)" "$work/run.log"
grep -q "^PASS reset x" "$work/run.log" || fail "$source, see $work/run.log"
