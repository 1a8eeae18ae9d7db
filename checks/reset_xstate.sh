#!/bin/sh
set -eu

work=$1
netlist=${2:-}
checks=$(dirname "$0")
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"

fail() {
  echo "FAIL reset: $*" | tee "$work/reset_xstate.txt"
  exit 1
}

# SOURCES
if [ -z "$netlist" ]; then
  design_json=${DESIGN_JSON:-design.json}
  design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "$design_json unreadable"
  sources="$design"
else
  [ -f "$netlist" ] || fail "no netlist $netlist"

  # Taps, fill and decap have no pins, and the kit has Verilog for RVT cells only.
  sed -E -e '/^\s*\w+\s+\S+\s*\(\s*\)\s*;\s*$/d' -e 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
    "$netlist" > "$work/netlist.v"
  sources="$work/netlist.v"
  for group in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    sources="$sources $kit/verilog/stdcell/asap7sc7p5t_$group.v"
  done
fi
for file in $sources; do
  [ -f "$file" ] || fail "no source $file"
done

# SIMULATION
iverilog -g2012 -s reset_xstate_tb -o "$work/reset_xstate.vvp" \
  "$checks/reset_xstate_tb.v" "$checks/cells.v" "$checks/macros.v" $sources > "$work/iverilog.log" 2>&1 \
  || fail "iverilog failed, see $work/iverilog.log"
vvp -n "$work/reset_xstate.vvp" > "$work/vvp.log" 2>&1 || fail "vvp failed, see $work/vvp.log"

# VERDICT
grep -E '^(ok|FAIL) +reset:' "$work/vvp.log" > "$work/reset_xstate.txt" || true
cat "$work/reset_xstate.txt"
if grep -q '^FAIL' "$work/reset_xstate.txt" || ! grep -q '^ok' "$work/reset_xstate.txt"; then
  [ -s "$work/reset_xstate.txt" ] || fail "no verdict in $work/vvp.log"
  exit 1
fi
