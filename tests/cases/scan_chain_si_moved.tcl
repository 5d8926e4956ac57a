# bad input for scripts/scan_chains.tcl: the 101st flop of chain 3 takes its scan input from the
# 51st, so the 51st has two scan successors and the flops between them belong to no chain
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
set scan_input [[lindex $flops 100] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $flops 50] findITerm QN] getNet]
puts "SI of [[lindex $flops 100] getName] moved to the scan output of [[lindex $flops 50] getName]"
