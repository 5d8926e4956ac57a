# bad input for scripts/scan_chains.tcl: the 101st flop of chain 3 takes its scan input from the
# 51st, so the 51st has two scan successors and the flops between them belong to no chain
source [file join [file dirname [info script]] scan_chain_flops.tcl]
set flops [chain_flops 3 101]
set scan_input [[lindex $flops 100] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $flops 50] findITerm QN] getNet]
puts "SI of [[lindex $flops 100] getName] moved to the scan output of [[lindex $flops 50] getName]"
