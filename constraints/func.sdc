set sdc_mode func
set scan_en_value 0
source constraints/dpd_est.sdc

# scan inputs
# With scan_en held at 0, every scan flop takes D, so the scan inputs of the clk chains reach no
# flop's state (proved per cell by scripts/prove_scan_in_func.sh). Chain 7 stays bounded as a
# crossing into pclk.
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks clk]
