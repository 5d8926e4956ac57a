# the first flops of a scan chain, from its scan input through any port or hold buffer
proc chain_flops {chain count} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength $flops] < $count} {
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
      error "chain $chain ends after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}
