# Each corner reads the extracted parasitics for itself: read once, the fast corner's hold is
# reported a few ps off.
foreach corner [get_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk -scenes slow
report_clock_skew -setup -scenes slow
