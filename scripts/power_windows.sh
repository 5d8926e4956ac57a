#!/bin/bash
set -u -o pipefail

usage() {
  echo "usage: $0 --odb FILE --netlist FILE [--spef FILE] [--design FILE] [--out DIR] [--max-pct N] [--threads N]"
  echo "  --odb FILE      database the power is computed on"
  echo "  --netlist FILE  its netlist, simulated with cells read from the SS Liberty"
  echo "  --spef FILE     routed parasitics; without them the figures are for development only"
  echo "  --design FILE   design file that names the bench, design.json by default"
  echo "  --out DIR       work folder, build/checks/power by default"
  echo "  --max-pct N     limit on idle over full-load standard-cell power, 15 by default"
  echo "  --threads N     build and analysis threads, 4 by default"
}

fail() {
  echo "power_windows: $1"
  echo "POWER WINDOWS FAIL"
  exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

odb=""
netlist=""
spef=""
design=design.json
out=build/checks/power
max_pct=15
threads=4
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { usage; fail "option $1 needs a value"; }
  case "$1" in
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --max-pct) max_pct=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) usage; fail "unknown option $1" ;;
  esac
done
[ -n "$odb" ] && [ -f "$odb" ] || fail "no database '$odb'"
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics '$spef'"
for tool in yosys verilator openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
started=$(date +%s)

# cell models from the SS Liberty
# Yosys reads no state table, so the clock gate comes from tb/models. Cell internals are kept out
# of the dump, which then holds only cell pins and nets.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for vt in R L SL; do
  for file in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
              SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    [ -f "$kit/asap7sc7p5t_$file" ] || fail "missing $kit/asap7sc7p5t_$file"
    reads="$reads read_liberty -ignore_miss_func $kit/asap7sc7p5t_$file;"
  done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells_liberty.v" > /dev/null || fail "yosys failed, see $out/cells.log"
awk '
  /^module / { ports = " "; off = 0 }
  /^  (input|output) / { name = $NF; sub(/;$/, "", name); ports = ports name " " }
  /^  (wire|reg) / && !off {
    name = $NF; sub(/;$/, "", name)
    if (index(ports, " " name " ") == 0) { print "  /*verilator tracing_off*/"; off = 1 }
  }
  /^endmodule/ && off { print "  /*verilator tracing_on*/" }
  { print }
' "$out/cells_liberty.v" > "$out/cells.v" || fail "cannot write $out/cells.v"

# bench around the netlist
# The build is skipped when its inputs are unchanged since the last one.
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || fail "cannot read $design"
# The clock tree swaps the gates to stronger cells of the same function, so each gate cell in the
# netlist gets the model of tb/models under its own name.
gates=$(grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u)
[ -n "$gates" ] || fail "no clock gate cell in $netlist"
for gate in $gates; do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" tb/models/ICGx1_ASAP7_75t_R.v
done > "$out/gates.v" || fail "cannot write $out/gates.v"
sources="scripts/power_windows.vlt $out/cells.v $out/gates.v $bench $netlist scripts/power_windows.sv"
sha256sum $sources tb/dpd_est_dut.svh > "$out/build.digest.new" || fail "cannot read the simulation sources"
if [ -x "$out/obj/sim" ] && cmp -s "$out/build.digest.new" "$out/build.digest"; then
  echo "power_windows: simulation unchanged, not rebuilt"
else
  rm -f "$out/build.digest"
  verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
    --top-module power_windows -j "$threads" --Mdir "$out/obj" -o sim $sources > "$out/build.log" 2>&1 \
    || fail "verilator failed, see $out/build.log"
  mv "$out/build.digest.new" "$out/build.digest"
fi
built=$(date +%s)

# windows, from the workload run itself
timeout 1200 "$out/obj/sim" +test=workload > "$out/workload.log" 2>&1 || fail "workload run failed, see $out/workload.log"
grep -qx "BENCH PASS" "$out/workload.log" || fail "the workload run does not pass on $netlist"
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/workload.log" | tail -n 1
}
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$full_start" ] && [ -n "$full_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] || fail "no window figures in $out/workload.log"
echo "power_windows: full load $full_start to $full_end ns, idle $idle_start to $idle_end ns"

# one dump a window, both runs at once
rm -f "$out/full.vcd" "$out/idle.vcd"
timeout 1800 "$out/obj/sim" +test=workload +vcd_file="$out/full.vcd" +vcd_start_ns="$full_start" +vcd_end_ns="$full_end" > "$out/full.log" 2>&1 &
full_run=$!
timeout 1800 "$out/obj/sim" +test=workload +vcd_file="$out/idle.vcd" +vcd_start_ns="$idle_start" +vcd_end_ns="$idle_end" > "$out/idle.log" 2>&1 &
idle_run=$!
wait $full_run || fail "full-load dump failed, see $out/full.log"
wait $idle_run || fail "idle dump failed, see $out/idle.log"
for window in full idle; do
  grep -qx "BENCH PASS" "$out/$window.log" || fail "the $window dump run does not pass"
  # the dump runs must see the same windows as the first run
  diff -q <(grep "^FIGURE" "$out/workload.log") <(grep "^FIGURE" "$out/$window.log") > /dev/null || fail "the $window dump run moved its windows"
  [ -s "$out/$window.vcd" ] || fail "no dump $out/$window.vcd"
done
simulated=$(date +%s)

# power of each window, both sessions at once
sessions=$(( threads > 1 ? threads / 2 : 1 ))
power() {
  rm -f "$out/$1.power"
  POWER_ODB=$odb POWER_SPEF=$spef POWER_VCD=$out/$1.vcd POWER_RESULT=$out/$1.power \
    timeout 3600 openroad -exit -no_init -threads $sessions scripts/power_windows.tcl > "$out/$1_power.log" 2>&1
}
power full &
full_session=$!
power idle &
idle_session=$!
wait $full_session || fail "full-load power session failed, see $out/full_power.log"
wait $idle_session || fail "idle power session failed, see $out/idle_power.log"
finished=$(date +%s)

echo "power_windows: build $((built - started)) s, simulation $((simulated - built)) s, power $((finished - simulated)) s," \
  "dumps $(du -m "$out/full.vcd" | cut -f1) and $(du -m "$out/idle.vcd" | cut -f1) MB"
python3 - "$out/full.power" "$out/idle.power" "$max_pct" "$spef" << 'EOF' || { echo "POWER WINDOWS FAIL"; exit 1; }
import sys

def figures(path):
    return dict(line.rstrip("\n").split(" ", 1) for line in open(path))

full, idle = figures(sys.argv[1]), figures(sys.argv[2])
limit = float(sys.argv[3])
passed = True
for name, window in (("full load", full), ("idle", idle)):
    annotated, unannotated = int(window["annotated"]), int(window["unannotated"])
    share = 100.0 * annotated / (annotated + unannotated)
    print(f"{name}: standard cells {float(window['cells']) * 1e3:.3f} mW (sequential {float(window['Sequential']) * 1e3:.3f},"
          f" combinational {float(window['Combinational']) * 1e3:.3f}, clock {float(window['Clock']) * 1e3:.3f}),"
          f" {share:.1f}% of pins annotated")
    # pins without simulated activity get the tool's default, which says nothing about the workload
    if share < 95.0:
        print(f"{name}: under 95% of pins annotated from the dump FAIL")
        passed = False
    if int(window["spares"]):
        print(f"{name}: spare cells {window['spares']}, {float(window['spare_power']) * 1e6:.2f} uW"
              f" ({100.0 * float(window['spare_power']) / float(window['cells']):.2f}% of standard cells),"
              f" leakage {float(window['spare_leakage']) * 1e6:.2f} uW, counted in the figures above")
    else:
        print(f"{name}: no spare cells in the netlist")
print("spare cells have tied inputs and open outputs, so they add leakage and the clock-pin power of their flops,"
      " in idle only on the always-on and pclk branches")
ratio = 100.0 * float(idle["cells"]) / float(full["cells"])
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"idle standard-cell power {ratio:.2f}% of full load at SS, limit {limit:g}% {verdict}")
passed = passed and ratio <= limit
if not sys.argv[4]:
    print(f"parasitics: {full['parasitics']}, no SPEF given FAIL")
    passed = False
sys.exit(0 if passed else 1)
EOF
echo "POWER WINDOWS PASS"
