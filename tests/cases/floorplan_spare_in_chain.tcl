# bad input for scripts/check_floorplan.tcl: a spare flop is spliced into chain 3 between its 100th
# and 101st flops
set block [ord::get_db_block]
set flops {}
set net [[$block findBTerm {scan_in[3]}] getNet]
# a port buffer may stand between a scan net and the next scan input
while {[llength $flops] < 101} {
  set next ""
  set nets [list $net]
  while {$next eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      } elseif {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        lappend nets [[[$pin getInst] findITerm Y] getNet]
      }
    }
  }
  if {$next eq ""} {
    error "chain 3 ends after [llength $flops] flops"
  }
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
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
