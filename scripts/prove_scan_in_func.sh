#!/bin/bash
# In func the sign-off SDC takes the clk-side scan inputs as false paths, since scan_en is held at 0.
# This proves, for every scan flop of the kit, that with SE at 0 the next state does not depend on SI.
# --scan-en 1 runs the same proof with the enable at 1, which must fail.
set -u -o pipefail

scan_en=0
if [ $# -eq 2 ] && [ "$1" = "--scan-en" ]; then
  scan_en=$2
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--scan-en 0|1]"
  exit 2
fi

fail() {
  echo "prove_scan_in_func: $1"
  echo "SCAN FALSE PATH PROOF FAIL"
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

proved=0
for vt in R L SL; do
  case $vt in
    R) lib=$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib ;;
    L) lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib ;;
    SL) lib=$lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib ;;
  esac
  [ -f "$lib" ] || fail "missing $lib"
  cells=$(grep -o "cell (SDFH[A-Za-z0-9_]*)" "$lib" | sed 's/cell (\(.*\))/\1/')
  [ -n "$cells" ] || fail "no SDFH cell in $lib"
  for cell in $cells; do
    # two copies of the flop with the same D and clock and free scan inputs
    cat > "$work/$cell.v" <<VERILOG
module scan_in_func (input clk, input d, input si_a, input si_b, input se, output differ);
  wire qn_a;
  wire qn_b;
  $cell flop_a (.CLK(clk), .D(d), .SE(se), .SI(si_a), .QN(qn_a));
  $cell flop_b (.CLK(clk), .D(d), .SE(se), .SI(si_b), .QN(qn_b));
  assign differ = qn_a ^ qn_b;
endmodule
VERILOG
    if ! yosys -q -l "$work/$cell.log" -p "read_liberty -ignore_miss_func $lib; read_verilog $work/$cell.v; \
        hierarchy -top scan_in_func; proc; flatten; opt_clean; \
        sat -seq 2 -set se $scan_en -set-init-zero -prove differ 0 -verify" > /dev/null 2>&1; then
      grep -m1 -E "ERROR|failed" "$work/$cell.log"
      fail "$cell: next state depends on SI with SE at $scan_en"
    fi
    grep -q "SUCCESS" "$work/$cell.log" || fail "$cell: no proof result in the log"
    echo "$cell: next state independent of SI with SE at $scan_en"
    proved=$((proved + 1))
  done
done
echo "SCAN FALSE PATH PROOF PASS: $proved scan flops"
