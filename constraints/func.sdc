set sdc_mode func
set scan_en_value 0
source constraints/dpd_est.sdc

# scan inputs
# With scan_en held at 0, every scan flop takes D, so a scan input reaches no flop's state (proved
# per cell by scripts/prove_scan_in_func.sh).
set_false_path -from [get_ports {scan_in[*]}]
