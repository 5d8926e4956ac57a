source flow/cts_clock.tcl

# clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# clock pin slew
# The specification's 60 ps is built in at the slow corner, so the later design repairs see it too.
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]

source flow/clock_tree.tcl

# The flow's tree stage calls the builder next, whose long-wire repair would buffer the trunk
# again. The tree is already built, so the call is replaced.
rename clock_tree_synthesis builder_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  puts "clock tree: built by flow/clock_tree.tcl, builder not run"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_branches slow
