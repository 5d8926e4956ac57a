source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set target $::env(RESULTS_DIR)/6_1_fill.odb
set started [clock seconds]
source flow/cts_clock.tcl

# sign-off's parasitics, one file for each corner
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# Path ends live only until the next search, so each figure is read at once.
proc report_endpoints {stage} {
  foreach {check delay corner} {hold min fast setup max slow} {
    set scene [get_scenes $corner]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    set failing [lmap end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                             -group_path_count 10000000 -endpoint_path_count 1] {
      format "%s %.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }]
    puts [format "eco %s: %s at %s, worst slack %.2f ps, %d endpoints failing" $stage $check $corner $worst [llength $failing]]
    foreach line $failing {
      puts "  $line"
    }
    dict set ::worst $check $worst
  }
}

proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

# each signal net with its pins, to find the nets that the repair rewires
proc net_pins {} {
  set pins {}
  foreach net [signal_nets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

# clock nets whose driver is a buffer or clock gate, with their worst pin slew
proc clock_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set output [clock_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set driver [get_pins [$output getName]]
    if {![sta::is_clock $driver]} continue
    set slew 0
    foreach pin [concat $driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lappend nets [list $inst $slew]
  }
  return [lsort -real -decreasing -index 1 $nets]
}

proc report_clock_slew {stage} {
  set nets [clock_nets]
  lassign [lindex $nets 0] inst slew
  puts [format "eco %s: clock-net slew at most %.1f ps, driven by %s (%s)" $stage $slew [$inst getName] [[$inst getMaster] getName]]
  set over [lmap entry $nets {
    if {[lindex $entry 1] <= $::env(CLOCK_BUILD_SLEW_PS)} continue
    lindex $entry 0
  }]
  return $over
}

report_endpoints routed
set slow_clocks [report_clock_slew routed]
set hold_margin $::env(ECO_HOLD_MARGIN)
if {![llength $slow_clocks] && [dict get $::worst hold] >= $hold_margin && [dict get $::worst setup] >= 0} {
  puts "eco: nothing to repair, the routed database is copied"
  file copy -force $::env(ECO_SOURCE)/6_final.odb $target
  exit
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# repair
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
# The clock nets that the repair touches are routed on M6 and M7, whose resistance is about a third
# below M5's, so that a net whose driver has no larger size still gains. Wider wires on M5 broke
# its rectangle-only rule (R24's first ECO).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

# clock-net slew
# The tree is sized on the placement's estimate, and a few routed clock nets come out slower. Their
# drivers go up one size of their own threshold at a time, ahead of the hold repair, which then
# sees the new arrivals.
set largest {}
for {set pass 0} {$pass < 4} {incr pass} {
  set resized 0
  foreach inst $slow_clocks {
    set master [[$inst getMaster] getName]
    regexp {^(.*?)(_ASAP7_.*)$} $master -> size flavour
    set sizes [expr {[string match ICG* $size] ? $::env(ECO_CLOCK_GATE_SIZES) : $::env(ECO_CLOCK_BUFFER_SIZES)}]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      if {$inst ni $largest} {
        puts "eco clock: [$inst getName] ($master) has no larger size"
        lappend largest $inst
      }
      continue
    }
    set next [lindex $sizes [expr {$index + 1}]]$flavour
    replace_cell [$inst getName] $next
    puts "eco clock: [$inst getName] $master to $next"
    incr resized
  }
  if {!$resized} {
    break
  }
  set slow_clocks [report_clock_slew "clock pass $pass"]
}

# A clock net that stays over the build slew with its driver at the largest size is routed again,
# on the clock layers set above.
set largest_nets [lmap inst $largest {
  set name [[[clock_output $inst] getNet] getName]
  puts "eco clock: $name routed again on M6 and M7"
  set name
}]

# late sinks
# The routed tree can end later than its estimate, most where port padding stands on a branch. A
# padding cell on the path of a sink later than CLOCK_INSERTION_PS moves to the next faster
# threshold flavour, one step a pass. The trunk padding is left alone, since it moves every sink.

set flavours {R L SL}
for {set pass 0} {$pass < 2} {incr pass} {
  set late {}
  set latest 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $::env(CLOCK_INSERTION_PS)} {
      foreach cell [cells_above [sta::sta_to_db_pin $pin]] {
        set name [$cell getName]
        if {[regexp {_pad\d+$} $name] && ![string match clock_trunk* $name]} {
          dict set late $name 1
        }
      }
    }
  }
  puts [format "eco insertion pass %d: latest sink %.1f ps, %d padding cells on late paths" $pass $latest [dict size $late]]
  set swapped 0
  foreach pad [dict keys $late] {
    set master [get_property [get_cells $pad] ref_name]
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour
    set index [lsearch -exact $flavours $flavour]
    if {$index == [llength $flavours] - 1} continue
    set next $stem[lindex $flavours [expr {$index + 1}]]
    replace_cell $pad $next
    puts "eco insertion: $pad $master to $next"
    incr swapped
  }
  if {!$swapped} break
}

if {[dict get $::worst setup] < 0} {
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# new and resized cells
set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $added] cells added, [expr {[llength $changed] - [llength $added]}] resized"
if {![llength $changed]} {
  puts "eco: the repair changed no cell, the routed database is copied"
  file copy -force $::env(ECO_SOURCE)/6_final.odb $target
  exit
}
report_endpoints repaired

# Only the new and resized cells may move: the others are locked for the legalizer and placed again after.
# A resized tree cell is fixed, and a larger size can overlap its neighbour (R19: a BUFx24 in place of
# a BUFx16f), so it is released for the legalizer and fixed again after.
set locked {}
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && $inst in $changed} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $released] resized fixed cells legalized"
check_placement -verbose

# nets to route again: those rewired by the repair, and every net of a new or resized cell
set rerouted {}
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name $largest_nets {
  dict set rerouted $name 1
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets routed again"

# routing
global_route -end_incremental
set markers $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $markers -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# A marker or an antenna violation left by the router stops the flow here.
if {![file exists $markers]} {
  error "eco: the router wrote no marker report"
}
set stream [open $markers]
set marker_count [regexp -all -line {^violation type:} [read $stream]]
close $stream
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts "eco: $marker_count router markers, $antenna_count antenna violations"
if {$marker_count || $antenna_count} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "eco: routing is not clean"
}

# The database is written ahead of the extraction, which drops the router's patches.
write_db $target

# routed result, extracted with the same rules as sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_0_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_endpoints routed_again
report_clock_slew routed_again
file delete $spef

# hold buffers
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "eco: %d hold buffers in the design, %.2f%% of standard-cell area; %d cells added here, %d s" \
        $hold_count [expr {100.0 * $hold_area / $cell_area}] [llength $added] [expr {[clock seconds] - $started}]]
