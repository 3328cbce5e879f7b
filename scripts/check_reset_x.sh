#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_reset_x.sh    Four-state reset simulation in Icarus
# ------------------------------------------------------------------------------
# check_reset_x.sh [SOURCE] [WORK]   SOURCE is an RTL folder (default rtl) or a
# gate-level .v netlist
set -uo pipefail
cd "$(dirname "$0")/.."

source="${1:-rtl}"
work="${2:-build/verif/reset_x/$(basename "$source" .v)}"

fail() {
  echo "FAIL reset x: $*"
  exit 1
}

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
plusargs=()

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
# Icarus 13 cannot elaborate indices that vary into multi-dimensional packed
# arrays, which fbc_packer uses throughout. That module is simulated from the
# Yosys translation of its own source (procedures only, no optimization), whose
# muxes pass X at least as far as the RTL would.
translated=(fbc_packer)

if [ -d "$source" ]; then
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
  # Power-up: the core reset outlasts four pclk cycles of presetn, so the
  # bridge's core side never samples pclk flops that are not yet reset
  plusargs=(+core_reset_cycles=48)
  yosys -q -p "read_liberty -ignore_miss_func -overwrite $(ls build/kit/lib/asap7sc7p5t_*_TT_*.lib | tr '\n' ' '); \
    write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "Liberty models not written, see $work/cells.log"
  sources=("$source" "$work/cells.v")
else
  fail "cannot read $source"
fi

# ------------------------------------------------------------------------------
# Toggles of the APB crossing
# ------------------------------------------------------------------------------
# The request and acknowledge toggles are left without reset on purpose and
# hold 0 or 1 in silicon. At gate level an X in them never resolves, so each
# gets a random value once its domain's logic is in reset. Every other flop
# starts as X.
if [ -d "$source" ]; then
  request="u_apb_bridge.request_q"
  acknowledge="u_apb_bridge.acknowledge_q"
else
  request=$(grep -m 1 -oE '^ *DFF\w+ +\\u_apb_bridge\.request_q(\$\w+)? ' "$source" | awk '{print $2}')
  acknowledge=$(grep -m 1 -oE '^ *DFF\w+ +\\u_apb_bridge\.acknowledge_q(\$\w+)? ' "$source" | awk '{print $2}')
  [ -n "$request" ] && [ -n "$acknowledge" ] \
    || fail "no toggle flops u_apb_bridge.request_q and acknowledge_q in $source"
  request="$request .IQN"
  acknowledge="$acknowledge .IQN"
fi
cat > "$work/toggles.sv" <<EOF
module check_reset_x_toggles;
  initial begin
    @(check_reset_x_tb.core_logic_reset);
    check_reset_x_tb.dut.$acknowledge = \$urandom;
  end
  initial begin
    @(check_reset_x_tb.apb_logic_reset);
    check_reset_x_tb.dut.$request = \$urandom;
  end
endmodule
EOF

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
iverilog -g2012 -o "$work/reset_x.vvp" -s check_reset_x_tb -s check_reset_x_toggles \
  scripts/check_reset_x_tb.sv "$work/toggles.sv" "${models[@]}" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { grep -m 5 -i "error" "$work/compile.log"; fail "$source does not compile, see $work/compile.log"; }
vvp -n "$work/reset_x.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
grep -E "^(ERROR|PASS|FAIL)" "$work/run.log"
grep -q "^PASS reset x" "$work/run.log" || fail "$source, see $work/run.log"
