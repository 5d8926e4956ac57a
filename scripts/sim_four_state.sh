#!/bin/bash
set -u -o pipefail

usage() {
  echo "usage: $0 [--root DIR] [--netlist FILE] [--out DIR]"
  echo "  --root DIR      read the design.json files from a copy of the tree in DIR"
  echo "  --netlist FILE  simulate a synthesized netlist with the kit's cell models instead of the RTL"
  echo "  --out DIR       work folder, build/four_state/rtl or build/four_state/netlist by default"
}

fail() {
  echo "sim_four_state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

root=$repo
netlist=""
out=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { usage; fail "option $1 needs a value"; }
  case "$1" in
    --root) root=$(cd "$2" 2> /dev/null && pwd) || fail "no folder $2"; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

bench=tb/dpd_est_four_state_tb.sv
macros="tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v"

# design files
if [ -z "$netlist" ]; then
  mode=rtl
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || fail "cannot read $root/design.json"
  sources=""
  for file in $files; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources="$sources $root/$file"
  done
  cells=tb/models/ICGx1_ASAP7_75t_R.v
else
  mode=netlist
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  sources=$netlist
  cells=""
fi

out=${out:-build/four_state/$mode}
mkdir -p "$out" || fail "cannot create $out"
for file in $bench $macros; do
  [ -f "$file" ] || fail "missing $file"
done

# the kit has RVT models only; the other threshold flavours are the same functions under other names
if [ "$mode" = netlist ]; then
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models=$(ls $kit/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
  [ -n "$models" ] || fail "no cell models in $kit"
  cells="$models"
  for flavour in L SL; do
    if grep -q "_ASAP7_75t_${flavour}\b" "$netlist"; then
      awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $models | \
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" > "$out/cells_$flavour.v" || fail "cannot write $out/cells_$flavour.v"
      cells="$cells $out/cells_$flavour.v"
    fi
  done
fi

# Spare cells have open outputs, so no control output can depend on them.
if [ "$mode" = netlist ]; then
  spares=$(grep -cE '^\s*\w+_ASAP7_75t_\w+\s+spare_' "$netlist")
  echo "sim_four_state: $spares spare cells in the netlist, with open outputs, so no control output depends on them"
fi

# build
start=$(date +%s)
iverilog -g2012 -s dpd_est_four_state_tb -o "$out/sim.vvp" $bench $macros $cells $sources > "$out/compile.log" 2>&1
status=$?
# the kit's models carry edge-sensitive ifnone paths, which Icarus skips without harm
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -iE "error|sorry" | head -n 20
[ $status -eq 0 ] || fail "iverilog failed, see $out/compile.log"
built=$(date +%s)

# run
timeout 3600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "ERROR|both resets|checks of" "$out/sim.log" | head -n 30
[ $status -eq 0 ] || fail "vvp ended with status $status, see $out/sim.log"
verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)$" "$out/sim.log" | tail -n 1)
echo "sim_four_state: $mode, build $((built - start)) s, run $((finished - built)) s, log $out/sim.log"
[ "$verdict" = "FOUR-STATE PASS" ] || fail "no PASS line from the bench"
echo "FOUR-STATE PASS"
