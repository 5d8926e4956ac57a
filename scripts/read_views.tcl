# hand-off views read back as the SoC top reads them, at one corner
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set part [setting READ_PART top]
set corner [setting READ_CORNER ""]
if {$corner ni {SS TT FF}} {
  puts "read views: READ_CORNER is '$corner', not SS, TT or FF"
  puts "READ VIEWS FAIL"
  exit 1
}
set views [setting READ_VIEWS build/views]
set work [setting READ_WORK build/checks/read_views/$corner]
set threads [setting READ_THREADS [setting NUM_CORES 4]]
set library_lists [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]

# groups of ports compared between the model and the flat layout
set compared_inputs {ref_valid ref_data[*] obs_valid obs_data[*] coef_ready}
set compared_outputs {coef_valid coef_data[*]}
proc port_group {name} {
  regsub {\[[^\]]*\]$} $name {} base
  return $base
}

# one figure a line: kind, pass, port, transition, value in ps
proc write_figures {file lines} {
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
}

# figures per port bit and transition: setup for an input, clock to output for an output, both
# from the clk pin at zero input or output delay
proc port_figures {pass} {
  set period [expr {[get_property [get_clocks clk] period]}]
  set lines {}
  foreach pattern [concat $::compared_inputs $::compared_outputs] {
    foreach port [get_ports $pattern] {
      foreach transition {rise fall} {
        set slack [get_property $port slack_max_$transition]
        lappend lines [list arc $pass [get_full_name $port] $transition [expr {$period - $slack}]]
      }
    }
  }
  return $lines
}

# worst setup slack per group under the mode's constraints
proc group_slacks {pass} {
  set lines {}
  foreach pattern [concat $::compared_inputs $::compared_outputs] {
    set worst 1e30
    foreach port [get_ports $pattern] {
      foreach transition {rise fall} {
        set worst [expr {min($worst, [get_property $port slack_max_$transition])}]
      }
    }
    lappend lines [list slack $pass [port_group $pattern] - $worst]
  }
  return $lines
}

proc zero_port_delays {} {
  set_input_delay 0 -clock clk [get_ports $::compared_inputs]
  set_output_delay 0 -clock clk [get_ports $::compared_outputs]
}

switch $part {
  model {
    # the corner's model in a wrapper, as the top instantiates it
    foreach file [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
      read_liberty $file
    }
    read_liberty [file join $views dpd_est_$corner.lib]
    read_verilog [file join $work wrapper.v]
    link_design dpd_est_top
    set lines {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set model_pin [get_lib_pins -quiet dpd_est_$corner/dpd_est/$name]
      if {![llength $model_pin]} {
        lappend lines [list port - $name - missing]
      } else {
        lappend lines [list port - $name - [get_property $model_pin direction]]
      }
    }

    # the model's own conditions, with the clock uncertainty left out
    read_sdc [file join $work model_conditions.sdc]
    set_clock_uncertainty -setup 0 [get_clocks clk]
    zero_port_delays
    lappend lines {*}[port_figures model]

    # the mode's constraints, port budgets from the clk pin
    unset_propagated_clock [all_clocks]
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    lappend lines {*}[group_slacks func]
    write_figures [file join $work model.txt] $lines
    exit 0
  }
  flat {
    # the routed layout at the corner
    foreach file [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
      read_liberty $file
    }
    read_db $::env(READ_ODB)
    read_spef $::env(READ_SPEF)
    # A driver without parasitics counts only where its net has a load: unread inputs and the tree
    # builder's dummy loads have no wire.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set lines {}
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report -> count names partial]} {
      set unannotated unparsed
    } else {
      set unannotated $partial
      foreach name $names {
        if {[llength [set pin [get_pins -quiet $name]]]} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set net [get_nets -quiet $name]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          incr unannotated
        }
      }
      lappend lines [list unloaded - - - $count]
    }
    lappend lines [list annotation - - - $unannotated]

    read_sdc [file join $work model_conditions.sdc]
    set_clock_uncertainty -setup 0 [get_clocks clk]
    zero_port_delays
    lappend lines {*}[port_figures flat]
    set earliest 1e30
    set latest -1e30
    foreach pin [all_registers -clock clk -clock_pins] {
      set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    lappend lines [list tree flat clk min $earliest] [list tree flat clk max $latest]

    unset_propagated_clock [all_clocks]
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    lappend lines {*}[group_slacks func]

    # as sign-off counts, port budgets from the mean clock arrival
    set ::clock_tree_built 1
    source constraints/func.sdc
    lappend lines {*}[group_slacks signoff]
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock pin
      lappend lines [list reference - $clock - $pin]
    }
    write_figures [file join $work flat.txt] $lines
    exit 0
  }
  top {}
  default {
    puts "read views: unknown READ_PART $part"
    exit 1
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "read views: FAIL $message"
}
proc note {message} {
  puts "read views: $message"
}
proc near {a b {tolerance 0.0015}} {
  return [expr {abs($a - $b) <= $tolerance}]
}
proc finish {} {
  if {[llength $::failures]} {
    puts "read views: [llength $::failures] failures at $::corner"
    puts "READ VIEWS FAIL"
    exit 1
  }
  puts "READ VIEWS PASS"
  exit 0
}
file mkdir $work

# view files
set files [list dpd_est.gds dpd_est.lef dpd_est.v dpd_est_func.sdc dpd_est_shift.sdc west_pins.txt clock_report.txt]
foreach view_corner {SS TT FF} {
  lappend files dpd_est_$view_corner.lib dpd_est_$view_corner.spef
}
foreach file $files {
  set path [file join $views $file]
  if {![file exists $path] || [file size $path] == 0} {
    fail "$file is missing or empty in $views"
  }
}
if {[info exists ::env(RESULTS_DIR)]} {
  set ::env(READ_ODB) [setting READ_ODB [file join $::env(RESULTS_DIR) 6_final.odb]]
}
foreach name [list READ_ODB TECH_LEF ADDITIONAL_LIBS [dict get $library_lists $corner]] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} {
  finish
}
set ::env(READ_SPEF) [setting READ_SPEF [file join $views dpd_est_$corner.spef]]
foreach name {READ_ODB READ_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}

# netlist ports, from the view netlist's header
set stream [open [file join $views dpd_est.v]]
set header ""
while {[gets $stream line] >= 0 && ![regexp {^\s*(wire|[A-Za-z]\w*_ASAP7\w*|fakeram\w*)\s} $line]} {
  append header $line \n
}
close $stream
set netlist_ports {}
set declarations {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
  lappend declarations [list $direction $range $name]
  if {$range eq ""} {
    dict set netlist_ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
}
if {![regexp {module\s+dpd_est\s*\(} $header] || [dict size $netlist_ports] == 0} {
  fail "no module dpd_est with ports at the head of dpd_est.v"
  finish
}
note "netlist: [dict size $netlist_ports] port bits"

# pin sides, layers and spans from the plan: rows of 42 um macros along the long edges, the north
# row's central gap between two pairs of 49.44 um on each side, the south row's pin gap between
# four pairs and the 32.72 um observation stacks
set die_width 264.384
set die_height 165.240
set west_span {43.0 122.24}
set south_span {197.76 231.664}
set north_span {98.88 165.504}
proc side {name} {
  switch -glob -- $name {
    ref_* - coef_* {return west}
    obs_* {return south}
    default {return north}
  }
}

# abstract, read with the kit's technology LEF
if {[catch {read_lef $::env(TECH_LEF)} message] || [catch {read_lef [file join $views dpd_est.lef]} message]} {
  fail "LEF not read: $message"
  finish
}
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findMaster dpd_est]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "dpd_est.lef has no macro dpd_est"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {![near $width $die_width] || ![near $height $die_height] || [$master getType] ne "BLOCK"} {
  fail [format "abstract is %s %.3f x %.3f um, the outline is BLOCK %.3f x %.3f um" [$master getType] $width $height $die_width $die_height]
}
note [format "abstract: %s %.3f x %.3f um, %d pins" [$master getType] $width $height [llength [$master getMTerms]]]
proc inside {box} {
  return [expr {[um [$box xMin]] >= -0.0005 && [um [$box yMin]] >= -0.0005 && [um [$box xMax]] <= $::width + 0.0005 && [um [$box yMax]] <= $::height + 0.0005}]
}

set west_pins {}
set supplies {}
set abstract_ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne "M9"} {
      fail "supply pin $name has shapes on [join $layers {, }], not on M9 alone"
    }
    set outside [llength [lmap box $boxes {if {[inside $box]} continue; set box}]]
    if {$outside} {
      fail "supply pin $name has $outside shapes reaching outside the outline"
    }
    continue
  }
  dict set abstract_ports $name [string tolower [$mterm getIoType]]
  if {![dict exists $netlist_ports $name]} {
    fail "pin $name of the abstract is no port of the netlist"
    continue
  }
  if {[dict get $netlist_ports $name] ne [string tolower [$mterm getIoType]]} {
    fail "pin $name is [string tolower [$mterm getIoType]] in the abstract, [dict get $netlist_ports $name] in the netlist"
  }
  set side [side $name]
  set layer [expr {$side eq "west" ? "M4" : "M5"}]
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, expected one"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[[$box getTechLayer] getName] ne $layer} {
    fail "pin $name is on [[$box getTechLayer] getName], the $side edge's pins are on $layer"
  }
  if {![inside $box]} {
    fail "pin $name reaches outside the outline"
  }
  switch $side {
    west {
      set on_edge [near [um [$box xMin]] 0]
      lassign $west_span low high
      set along $y
      lappend west_pins [list $y $name]
    }
    south {
      set on_edge [near [um [$box yMin]] 0]
      lassign $south_span low high
      set along $x
    }
    north {
      set on_edge [near [um [$box yMax]] $height]
      lassign $north_span low high
      set along $x
    }
  }
  if {!$on_edge} {
    fail [format "pin %s at (%.3f, %.3f) um is not on the %s edge" $name $x $y $side]
  } elseif {$along < $low || $along > $high} {
    fail [format "pin %s at %.3f um lies outside the %s span %.3f to %.3f um" $name $along $side $low $high]
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $abstract_ports $name]} {
    fail "port $name has no pin in the abstract"
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [dict get $supplies VDD] ne "POWER" || [dict get $supplies VSS] ne "GROUND"} {
  fail "supply pins are [dict get $supplies], expected VDD (POWER) and VSS (GROUND)"
}

# obstructions: every routing layer from M1 to M9 is pin or obstruction over the outline, but for
# a clear cut-out around each pin of the larger of one routing pitch and the layer's spacing beside
# a wide shape
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M9] getRoutingLevel]
set other_layers {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } elseif {[$layer getType] eq "CUT"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  } else {
    dict set other_layers $name 1
    continue
  }
  if {$level > $top_level} {
    dict set high_obstructions $name 1
  }
  if {![inside $box]} {
    dict set outside_obstructions $name 1
  }
  dict lappend obstructions $name [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[info exists high_obstructions]} {
  fail "obstructions on [join [dict keys $high_obstructions] {, }], above M9"
}
if {[info exists outside_obstructions]} {
  fail "obstructions on [join [dict keys $outside_obstructions] {, }] reach outside the outline"
}
if {[dict size $other_layers]} {
  note "obstructions also on the non-routing layers [join [dict keys $other_layers] {, }]"
}

set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc describe_rectangles {rects} {
  set area 0.0
  foreach rect $rects {
    set area [expr {$area + [um [expr {[$rect xMax] - [$rect xMin]}]] * [um [expr {[$rect yMax] - [$rect yMin]}]]}]
  }
  set rect [lindex $rects 0]
  return [format "%.3f um2, first (%.3f, %.3f) to (%.3f, %.3f) um" $area \
    [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
set outline [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set covered_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  set clearance [expr {max($pitch, [$layer getSpacing [$master getWidth] [$master getHeight]])}]
  set pins [odb::orSets [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]]
  set reserved [odb::bloatSet $pins $clearance]
  set obstructed [odb::orSets [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]]
  set before [llength $failures]
  set uncovered [odb::getRectangles [odb::subtractSet $outline [odb::orSet $reserved $obstructed]]]
  if {[llength $uncovered]} {
    fail "$name is neither pin nor obstruction outside the pin cut-outs on [describe_rectangles $uncovered]"
  }
  set blocked [odb::getRectangles [odb::andSet $obstructed $reserved]]
  if {[llength $blocked]} {
    fail "$name is obstructed on pins or their cut-outs on [describe_rectangles $blocked]"
  }
  if {[llength $failures] == $before} {
    lappend covered_layers $name
  }
}
note "obstructions: [join $covered_layers {, }] covered outside the cut-outs around [llength [$master getMTerms]] pins"

# west pin order: the file against the actuator's order and the abstract
set expected {}
for {set bit 35} {$bit >= 0} {incr bit -1} {
  lappend expected "coef_data\[$bit\]"
}
lappend expected coef_valid coef_ready ref_valid
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend expected "ref_data\[$bit\]"
}
set listed {}
set stream [open [file join $views west_pins.txt]]
foreach line [split [read $stream] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    fail "unread line in west_pins.txt: $line"
    continue
  }
  lappend listed $line
}
close $stream
set listed_names [lmap entry $listed {lindex $entry 0}]
if {$listed_names ne $expected} {
  set index 0
  while {[lindex $listed_names $index] eq [lindex $expected $index]} {
    incr index
  }
  fail "west_pins.txt leaves the actuator's order at entry [expr {$index + 1}]: [lindex $listed_names $index], expected [lindex $expected $index]"
}
set previous -1
foreach entry $listed {
  if {[lindex $entry 1] <= $previous} {
    fail "west_pins.txt is not south to north at [lindex $entry 0]"
  }
  set previous [lindex $entry 1]
}
set placed [lsort -real -index 0 $west_pins]
set placed_names [lmap pin $placed {lindex $pin 1}]
if {$placed_names ne $listed_names} {
  set index 0
  while {[lindex $placed_names $index] eq [lindex $listed_names $index]} {
    incr index
  }
  fail "the abstract's west pins leave the order of west_pins.txt at entry [expr {$index + 1}]: [lindex $placed_names $index], expected [lindex $listed_names $index]"
}
set listed_y [dict create {*}[concat {*}$listed]]
foreach pin $placed {
  lassign $pin y name
  if {[dict exists $listed_y $name] && ![near $y [dict get $listed_y $name]]} {
    fail [format "pin %s is at y %.3f um in the abstract, %.3f um in west_pins.txt" $name $y [dict get $listed_y $name]]
  }
}
note [format "west edge: %d pins, %.3f to %.3f um" [llength $placed] [lindex $placed 0 0] [lindex $placed end 0]]

# clock report: the figures the top balances the actuator with
set stream [open [file join $views clock_report.txt]]
set report [read $stream]
close $stream
set before_report $failures
proc report_row {label count} {
  set pattern "(?n)^[string map {\[ \\\[ \] \\\] . \\. ( \\( ) \\)} $label]\\s+(.*)$"
  if {![regexp $pattern $::report -> rest]} {
    fail "clock report has no row $label"
    return
  }
  set figures 0
  foreach token [lreverse [regexp -all -inline {\S+} $rest]] {
    if {![regexp {^-?\d+\.\d+$} $token]} break
    incr figures
  }
  if {$figures != $count} {
    fail "clock report row $label has $figures figures, expected $count"
  }
}
if {![regexp {(?n)^SRAM\s+Clock pin\s+SS\s+TT\s+FF\s*$} $report]} {
  fail "clock report has no SRAM table with SS, TT and FF"
}
for {set bank 0} {$bank < 16} {incr bank} {
  report_row "reference bank $bank " 3
  report_row "gen_ref_bank\[[expr {$bank / 2}]\].u_ref_bank.u_gate_[expr {$bank % 2 ? "odd" : "even"}].u_icg" 6
}
for {set bank 0} {$bank < 4} {incr bank} {
  report_row "observation bank $bank " 3
  report_row "u_obs_bank.gen_sram\[$bank\].u_gate.u_icg" 6
}
foreach gate {cap est mem} {
  report_row "u_ctrl.u_gate_$gate.u_icg" 6
}
report_row "clk, before any gate" 6
foreach group {"reference (west, clk)" "coefficient (west, clk)" "observation (south, clk)" "apb (north, pclk)"} {
  report_row $group 9
}
if {$failures eq $before_report} {
  note "clock report: SRAM, gated branch and port register rows at SS, TT and FF"
}

# layout: one top cell, SRAMs as empty references
set python [setting PYTHON_EXE python3]
set gds_script {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
print("top", " ".join(cell.name for cell in layout.top_cells()))
for name in ("fakeram_256x64", "fakeram7_256x32"):
    cell = layout.cell(name)
    if cell is None:
        print("sram", name, 0, 0)
        continue
    placed = sum(1 for parent in cell.each_parent_inst())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    print("sram", name, placed, shapes)
}
if {[catch {exec $python -c $gds_script [file join $views dpd_est.gds]} gds]} {
  fail "GDS not read: $gds"
} else {
  if {![regexp {(?n)^top dpd_est$} $gds]} {
    fail "GDS top cells: [lindex [regexp -inline {(?n)^top (.*)$} $gds] 1], expected dpd_est alone"
  }
  foreach {master expected} {fakeram_256x64 16 fakeram7_256x32 4} {
    if {![regexp "(?n)^sram $master (\\d+) (\\d+)$" $gds -> placed shapes] || $placed != $expected} {
      fail "GDS places [expr {[info exists placed] ? $placed : 0}] $master, expected $expected"
    } else {
      note "GDS: $placed $master, [expr {$shapes ? "$shapes shapes" : "references without layout"}]"
    }
  }
}

# model and flat sessions
set wrapper [open [file join $work wrapper.v] w]
puts $wrapper "module dpd_est_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  puts $wrapper "  [join $declaration { }];"
}
puts $wrapper "  dpd_est u_block ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# The model is written from the functional view SDC without its driving cells, and the tool sets
# the port delays, loads and derates aside while it writes. The same constraints, with the loads
# kept, time both sides of the comparison.
set source [open [file join $views dpd_est_func.sdc]]
set text [string map [list "\\\n" ""] [read $source]]
close $source
set conditions [open [file join $work model_conditions.sdc] w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_input_delay|set_output_delay|current_design)\s} $line]} {
    puts $conditions $line
  }
}
close $conditions

foreach {session command} [list model [list [setting READ_STA sta] -no_splash -exit -threads $threads] \
                                flat [list [setting READ_OPENROAD openroad] -exit -no_init -threads $threads]] {
  set ::env(READ_PART) $session
  set ::env(READ_WORK) $work
  file delete [file join $work $session.txt]
  set started [clock seconds]
  if {[catch {exec {*}$command [info script] >& [file join $work $session.log]}] || ![file exists [file join $work $session.txt]]} {
    fail "the $session session failed, see [file join $work $session.log]"
    finish
  }
  note "$session session [expr {[clock seconds] - $started}] s"
  set stream [open [file join $work $session.txt]]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line kind pass port transition value
    dict set figures $session $kind $pass $port $transition $value
  }
  close $stream
}

# ports of the model
dict for {name direction} $netlist_ports {
  if {![dict exists $figures model port - $name -]} {
    fail "port $name is not in the wrapper"
  } elseif {[dict get $figures model port - $name -] ne $direction} {
    fail "port $name is [dict get $figures model port - $name -] in dpd_est_$corner.lib, $direction in the netlist"
  }
}

# parasitics
set unannotated [dict get $figures flat annotation - - -]
if {$unannotated ne "0"} {
  fail "[file tail $::env(READ_SPEF)] leaves $unannotated loaded drivers without parasitics, or the report was not read"
} else {
  note "parasitics: [file tail $::env(READ_SPEF)], every loaded driver annotated, [dict get $figures flat unloaded - - -] drivers without a load"
}

# model against the flat layout, port by port, at the model's own conditions
# The model evaluates its output arcs at the top's load alone, without the block's own wire from
# the output buffer to the pin, so the layout may be a few ps slower on outputs.
set input_tolerance [setting READ_INPUT_TOLERANCE_PS 1.0]
set output_tolerance [setting READ_OUTPUT_TOLERANCE_PS 3.0]
set unconstrained 1e20
set worst_difference 0.0
set worst {}
set misses {}
dict for {port transitions} [dict get $figures flat arc flat] {
  dict for {transition flat} $transitions {
    set group [port_group $port]
    set model [dict get $figures model arc model $port $transition]
    if {abs($flat) > $unconstrained} {
      fail "$port ($transition) reaches no register or is not reached in the layout"
      continue
    }
    if {abs($model) > $unconstrained} {
      fail "$port ($transition) has no arc to or from clk in dpd_est_$corner.lib"
      continue
    }
    foreach {side value} [list model $model flat $flat] {
      if {![dict exists $worst $group $side] || $value > [dict get $worst $group $side]} {
        dict set worst $group $side $value
      }
    }
    set difference [expr {$model - $flat}]
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    set tolerance [expr {$group in {coef_valid coef_data} ? $output_tolerance : $input_tolerance}]
    if {abs($difference) > $tolerance} {
      lappend misses [format "%s (%s) %.1f ps in the model, %.1f ps in the layout" $port $transition $model $flat]
    }
  }
}
if {[llength $misses]} {
  fail "[llength $misses] arcs of dpd_est_$corner.lib differ from the layout beyond $input_tolerance ps (inputs) or $output_tolerance ps (outputs), first [join [lrange $misses 0 4] {; }]"
}
puts ""
puts [format "%-12s %-28s %10s %10s %10s" Port "Figure at the clk pin" Model Flat Difference]
dict for {group sides} $worst {
  set figure [expr {$group in {coef_valid coef_data} ? "clock to output, 4 fF" : "setup"}]
  puts [format "%-12s %-28s %10.1f %10.1f %10.1f" $group $figure [dict get $sides model] [dict get $sides flat] \
    [expr {[dict get $sides model] - [dict get $sides flat]}]]
}
note [format "model against layout: %.2f ps apart at most over every bit and edge" $worst_difference]

# clock insertion stated by the model, against the layout's register and SRAM clock pins
set stream [open [file join $views dpd_est_$corner.lib]]
set library [read $stream]
close $stream
set clock_pin [string range $library [string first {pin("clk")} $library] end]
set clock_pin [string range $clock_pin 0 [string first {pin(} $clock_pin 1]]
foreach side {min max} {
  set pattern "timing_type : ${side}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)}
  if {![regexp $pattern $clock_pin -> model]} {
    fail "dpd_est_$corner.lib states no $side clock tree path on clk"
    continue
  }
  set flat [dict get $figures flat tree flat clk $side]
  if {abs($model - $flat) > $input_tolerance} {
    fail [format "dpd_est_%s.lib states a %s clock tree path of %.1f ps, the layout's clock pins %.1f ps" $corner $side $model $flat]
  }
  note [format "clk insertion, %s over register and SRAM clock pins: %.1f ps in the model, %.1f ps in the layout" $side $model $flat]
}

# under the mode's constraints
puts ""
puts [format "%-12s %14s %14s %14s %18s" Port "Model, func" "Flat, func" Difference "Flat, as sign-off"]
dict for {group slack} [dict get $figures model slack func] {
  set model [dict get $slack -]
  set flat [dict get $figures flat slack func $group -]
  set signoff [dict get $figures flat slack signoff $group -]
  puts [format "%-12s %14.1f %14.1f %14.1f %18.1f" $group $model $flat [expr {$flat - $model}] $signoff]
}
if {[dict exists $figures flat reference -]} {
  dict for {clock entry} [dict get $figures flat reference -] {
    note "sign-off budgets on $clock count from [dict get $entry -]"
  }
}
finish
