# bad input for scripts/check_floorplan.tcl: a spare flop is spliced into chain 3 between its 100th
# and 101st flops
source [file join [file dirname [info script]] scan_chain_flops.tcl]
set block [ord::get_db_block]
set flops [chain_flops 3 101]
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no spare flop"
}

# the tie net and the flop are dont_touch, which refuses any reconnection
set scan_input [$spare findITerm SI]
[$scan_input getNet] setDoNotTouch 0
$spare setDoNotTouch 0
$scan_input disconnect
set next_input [[lindex $flops 100] findITerm SI]
set chain_net [$next_input getNet]
$next_input disconnect
$scan_input connect $chain_net
set spliced [odb::dbNet_create $block spare_in_chain]
[$spare findITerm QN] connect $spliced
$next_input connect $spliced
puts "spare flop [$spare getName] spliced into chain 3 after [[lindex $flops 99] getName]"
