# bad input for scripts/check_floorplan.tcl: the 500th flop of chain 2 takes its scan input from the
# 10th, so the chain is cut short and the flops between them belong to no chain
set block [ord::get_db_block]
set flops {}
set net [[$block findBTerm {scan_in[2]}] getNet]
while {[llength $flops] < 500} {
  set next ""
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      set next [$pin getInst]
    }
  }
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
set scan_input [[lindex $flops 499] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $flops 9] findITerm QN] getNet]
