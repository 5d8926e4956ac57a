# timing and clock tree at global route, before detailed routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk -scenes slow
report_clock_skew -setup -scenes slow
