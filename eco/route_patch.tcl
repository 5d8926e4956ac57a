source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split $::env(ADDITIONAL_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]

# the patch's nets: new, routed again whole, or keeping their wire and gaining pins
set patch_nets {}
set gains {}
set file [open $::env(PATCH_NETS)]
foreach line [split [string trim [read $file]] \n] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  dict set patch_nets $name $net
  if {[lindex $line 1] eq "gain"} {
    dict set gains $name [lrange $line 2 end]
  }
}
close $file

# held wiring
# The router moves neighbouring wires and clock trunks whatever their wire type, so every other
# signal net becomes a special net whose wires are special boxes of the same shapes. The router
# then treats them as fixed metal and routes only the patch's nets.
# Wire segments and vias come from the path iterator. Patches (RECT) can't be read from a wire here,
# so they come from the DEF, where each stands on a line of its own after its point.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
proc def_patches {def} {
  set patches {}
  set file [open $def]
  set net ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {(?:NEW|ROUTED|FIXED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y left bottom right top]} {
      error "route: cannot read the patch in '$line'"
    }
    dict lappend patches $net [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  }
  close $file
  return $patches
}
set patches [def_patches $::env(ROUTE_DEF)]
proc hold {net special} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [wire_shapes $wire]
  if {[dict exists $::patches [$net getName]]} {
    incr ::patched_nets
    foreach patch [dict get $::patches [$net getName]] {
      lappend shapes [lreplace $patch 0 0 [$::tech findLayer [lindex $patch 0]]]
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbSWire_create $special ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $wire {*}$shape NONE
    incr ::held_shapes
  }
  return $shapes
}
set held 0
set held_shapes 0
set patched_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
    continue
  }
  $net setSpecial
  hold $net $net
  incr held
}

# A net that gains pins keeps its wire as a held special net of its own, and is routed from the new
# pins to a tap pin on that wire where it passes nearest them. The tap lies on a wire segment of M2
# to M5, away from the cells' pins, so that no pin gets a second via.
dict for {name pins} $gains {
  set net [dict get $patch_nets $name]
  set special [odb::dbNet_create $block ${name}_held]
  $special setSpecial
  set shapes [hold $net $special]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[$block findITerm $pin] getInst] getLocation] left bottom
    set x [expr {$x + $left / [llength $pins]}]
    set y [expr {$y + $bottom / [llength $pins]}]
  }
  set nearest ""
  foreach shape $shapes {
    if {[llength $shape] != 5 || [[lindex $shape 0] getName] ni {M2 M3 M4 M5}} {
      continue
    }
    lassign $shape layer left bottom right top
    set cost [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
    if {$nearest eq "" || $cost < [lindex $nearest 0]} {
      set nearest [list $cost $shape]
    }
  }
  if {$nearest eq ""} {
    error "route: the wire of $name has no segment on M2 to M5 for a tap"
  }
  lassign [lindex $nearest 1] layer left bottom right top
  set reach [expr {2 * [$layer getPitch]}]
  if {$right - $left >= $top - $bottom} {
    set centre [expr {min(max($x, $left + $reach), $right - $reach)}]
    set box [list [expr {max($left, $centre - $reach)}] $bottom [expr {min($right, $centre + $reach)}] $top]
  } else {
    set centre [expr {min(max($y, $bottom + $reach), $top - $reach)}]
    set box [list $left [expr {max($bottom, $centre - $reach)}] $right [expr {min($top, $centre + $reach)}]]
  }
  set tap [odb::dbBTerm_create $net ${name}_tap]
  $tap setSigType SIGNAL
  $tap setIoType INOUT
  set tap_pin [odb::dbBPin_create $tap]
  odb::dbBox_create $tap_pin $layer {*}$box
  $tap_pin setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm getName] ni $pins} {
      $iterm disconnect
    }
  }
  puts "route: $name keeps its wire, new pins [join $pins {, }] join it at a tap on [$layer getName]\
    ([join [lmap value $box {format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]}] {, }]) um"
}
if {$patched_nets != [dict size $patches]} {
  error "route: patches of [expr {[dict size $patches] - $patched_nets}] nets in the DEF found no held wire"
}
puts "route: $held nets held as special nets with $held_shapes shapes, [dict size $patch_nets] nets to route,\
  [expr {[clock seconds] - $started}] s"

# keep-outs where an earlier attempt's wires broke a rule against held metal that the router, which
# sees held nets as special, does not check (corner spacing)
set keepouts 0
if {[file exists $::env(PATCH_KEEPOUTS)]} {
  set file [open $::env(PATCH_KEEPOUTS)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line layer left bottom right top
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
    incr keepouts
  }
  close $file
}
puts "route: $keepouts keep-outs"

# routing of the patch's nets alone
set_thread_count $::env(NUM_CORES)
source flow/route_pre_global.tcl
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -drc_report_iter_step 1 -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
# markers
# A marker between a patch net and a held net at a spare cell's pin means that the pin can't be
# reached without moving a held wire. The cell is written to the blocked list, so that the next
# attempt of the patch takes another one.
set markers {}
if {[file exists $::env(ROUTE_DRC)]} {
  set report [open $::env(ROUTE_DRC)]
  foreach {- type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read $report]] {
    lappend markers [list $type $sources $box]
  }
  close $report
}
set blocked {}
set dbu [$block getDbUnitsPerMicron]
# A marker between a gaining net's branch and its own held wire is no fault: they are one net in the
# database, and the rule check of the spliced database judges their joint.
set markers [lmap marker $markers {
  lassign $marker type sources box
  set names [lsort [lmap source $sources {string range $source 4 end}]]
  if {[llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]_held"} {
    puts "route: marker $type between [lindex $names 0] and its own held wire at $box, left to the rule check"
    continue
  }
  set marker
}]
foreach marker $markers {
  lassign $marker type sources box
  puts "route: marker $type, $sources, $box"
  if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> left bottom right top]} {
    error "route: cannot read the marker box '$box'"
  }
  set area [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
  foreach source $sources {
    set name [string range $source 4 end]
    if {![string match net:* $source] || ![dict exists $patch_nets $name]} {
      continue
    }
    foreach iterm [[dict get $patch_nets $name] getITerms] {
      set inst [$iterm getInst]
      set pin [$iterm getBBox]
      if {[string match spare_* [$inst getName]] && [$pin xMin] <= [lindex $area 2] && [$pin xMax] >= [lindex $area 0] \
          && [$pin yMin] <= [lindex $area 3] && [$pin yMax] >= [lindex $area 1]} {
        dict set blocked [$inst getName] "[[$iterm getMTerm] getName] under $sources at $box"
      }
    }
  }
}
if {[dict size $blocked]} {
  set file [open $::env(PATCH_BLOCKED) a]
  dict for {name reason} $blocked {
    puts "route: $name is blocked, its pin $reason"
    puts $file $name
  }
  close $file
}
puts "route: [llength $markers] router markers"

# the patch's wires, one encoder step a line
write_def $::env(ROUTE_WIRES).def
set routed_patches [def_patches $::env(ROUTE_WIRES).def]
set out [open $::env(ROUTE_WIRES) w]
set unrouted {}
dict for {name net} $patch_nets {
  set wire [$net getWire]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "route: $name has one pin left and no wire"
    continue
  }
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  puts $out "[expr {[dict exists $gains $name] ? "append" : "net"}] $name"
  set net_patches [expr {[dict exists $routed_patches $name] ? [dict get $routed_patches $name] : {}}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 { puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]" }
      1 { puts $out "junction [$decoder getJunctionValue] [$decoder getWireType]" }
      4 {
        set point [$decoder getPoint]
        puts $out "point $point [$decoder getJunctionId]"
      }
      5 {
        set point [lrange [$decoder getPoint_ext] 0 1]
        puts $out "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
      }
      6 { puts $out "via [[$decoder getVia] getName] [$decoder getJunctionId]" }
      7 { puts $out "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]" }
      8 {
        lassign [lindex $net_patches 0] layer left bottom right top
        lassign $point x y
        puts $out "rect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]"
        set net_patches [lrange $net_patches 1 end]
      }
      9 - 10 {}
      12 { break }
      default { error "route: routed wire of $name has opcode $opcode" }
    }
  }
  if {[llength $net_patches]} {
    error "route: [llength $net_patches] patches of $name left over"
  }
  puts $out "end"
}
close $out
if {[llength $unrouted]} {
  error "route: nets left unrouted: [join $unrouted {, }]"
}
if {[llength $markers]} {
  error "route: [llength $markers] router markers, see $::env(ROUTE_DRC)"
}
puts "route: [dict size $patch_nets] nets routed in [expr {[clock seconds] - $started}] s"
