# Clock arrival of a rising edge of the clock at a pin in one scene (slow, fast), midway between
# its early and late arrival as the port budgets count it, in ps.
proc clock_arrival {pin scene {clock clk} {search 1}} {
  # arrivals are searched afresh after edits, which path_iterator alone does not start
  if {$search} {
    sta::worst_slack_cmd max
  }
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# min, mean and max arrival over pins, in ps
proc arrival_range {pins scene {clock clk}} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins {clock_arrival $pin $scene $clock 0}]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "lib_pin_name==CLK"] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "lib_pin_name==clk"]
}

proc is_data_port {port} {
  foreach pattern {clk pclk rst_n presetn scan_en scan_in* scan_out*} {
    if {[string match $pattern [get_name $port]]} {
      return 0
    }
  }
  return 1
}

# Clock pins of the registers that a data port reaches or is reached from, for one clock.
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {[is_data_port $port]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[is_data_port $port]} {
      lappend outputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set pins {}
  foreach pin [flop_clock_pins $clock] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name in $cells} {
      lappend pins $pin
    }
  }
  return $pins
}

# insertion delay, skew and spreads of the core clock tree at one scene
proc report_clock_tree {scene} {
  set flops [flop_clock_pins clk]
  set srams [sram_clock_pins]
  lassign [arrival_range $flops $scene] flop_min flop_mean flop_max
  lassign [arrival_range $srams $scene] sram_min sram_mean sram_max
  lassign [arrival_range [port_register_pins clk] $scene] port_min port_mean port_max
  set skew [expr {max($flop_max, $sram_max) - min($flop_min, $sram_min)}]
  puts [format "clock tree %s: flops %.1f to %.1f ps (mean %.1f), SRAM clock pins %.1f to %.1f ps" \
    $scene $flop_min $flop_max $flop_mean $sram_min $sram_max]
  puts [format "clock tree %s: insertion %.1f ps, skew over flops and SRAMs %.1f ps, port registers %.1f to %.1f ps (mean %.1f, spread %+.1f/%+.1f)" \
    $scene [expr {max($flop_max, $sram_max)}] $skew $port_min $port_max $port_mean [expr {$port_min - $port_mean}] [expr {$port_max - $port_mean}]]
  foreach gate {cap est mem} {
    puts [format "clock tree %s: root gate %s at %.1f ps" $scene $gate [clock_arrival [get_pins u_ctrl.u_gate_$gate.u_icg/CLK] $scene]]
  }
  set slew 0
  foreach pin [concat $flops $srams] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "clock tree %s: clock pin slew at most %.1f ps, worst scene" $scene $slew]
}

# cells of the tree between a clock pin and its port, nearest first
proc cells_above {iterm} {
  set found {}
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    lappend found $cell
    set iterm [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $found
}

# arrival table of the core clock by branch and region: sinks, first and last arrival, stages
proc report_clock_branches {scene} {
  sta::worst_slack_cmd max
  set rows {}
  foreach pin [concat [flop_clock_pins clk] [sram_clock_pins]] {
    set arrival [clock_arrival $pin $scene clk 0]
    set above [cells_above [sta::sta_to_db_pin $pin]]
    set branch other
    foreach cell $above {
      if {[regexp {^clock_(aon|cap|est|mem)_(r\dc\d)(_sram)?(_\d+)?$} [$cell getName] -> name region]} {
        set branch "$name $region"
        break
      }
    }
    set kind [expr {[string match fakeram* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]] ? "sram" : "flop"}]
    set key "$branch $kind [llength $above]"
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] count low high
      dict set rows $key [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set rows $key [list 1 $arrival $arrival]
    }
  }
  puts "clock branches $scene: branch region kind stages sinks first last (ps)"
  foreach key [lsort [dict keys $rows]] {
    lassign [dict get $rows $key] count low high
    puts [format "clock branches %s: %-16s %4s %2d %5d %6.1f %6.1f" $scene [lrange $key 0 end-2] [lindex $key end-1] [lindex $key end] $count $low $high]
  }
}

# clock pins of the registers that drive an SRAM's inputs
proc sram_writers {macro_pin} {
  set macro [get_cells -of_objects $macro_pin]
  set inputs [get_pins -of_objects $macro -filter "direction==input && lib_pin_name!=clk"]
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend pins $start
    }
  }
  return $pins
}

# lead of each SRAM clock pin on the mean arrival of its writers
proc report_sram_leads {scene} {
  sta::worst_slack_cmd max
  set leads {}
  foreach pin [sram_clock_pins] {
    set writers [sram_writers $pin]
    if {![llength $writers]} {
      error "no register drives [get_full_name $pin]"
    }
    set mean [lindex [arrival_range $writers $scene] 1]
    set arrival [clock_arrival $pin $scene clk 0]
    lappend leads [expr {$mean - $arrival}]
    puts [format "SRAM lead %s: %s at %.1f ps, %d writers at %.1f ps mean, lead %.1f ps" $scene \
      [get_full_name [get_cells -of_objects $pin]] $arrival [llength $writers] $mean [expr {$mean - $arrival}]]
  }
  puts [format "SRAM lead %s: %.1f to %.1f ps" $scene [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

# A new cell goes onto a free spot near its target, since detailed placement moves a cell in a
# macro's footprint a long way. A target inside a macro moves out across the nearest edge.
proc free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance 1.5
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
      set moves [list [list [expr {$x - $left}] [expr {$left - $clearance}] $y] \
                      [list [expr {$right - $x}] [expr {$right + $clearance}] $y] \
                      [list [expr {$y - $bottom}] $x [expr {$bottom - $clearance}]] \
                      [list [expr {$top - $y}] $x [expr {$top + $clearance}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# A net takes its driver's name with _net added, since a written netlist cannot hold a wire and a
# cell of one name.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_cell {cell name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_tree_cells $inst
  return $inst
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc move_input {inst net} {
  set pin [clock_input $inst]
  $pin disconnect
  $pin connect $net
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Splits items {x y payload} into balanced groups of at most size items and at most span um
# across (width plus height), halving each group across its longer side.
proc bisect {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
  set cut [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [bisect [lrange $items 0 $cut-1] $size $span] [bisect [lrange $items $cut end] $size $span]]
}

# The die is cut into 4 x 4 regions, 2 x 2 regions to a quadrant and two quadrants to a half.
proc region_of {x y} {
  global die_width die_height
  set column [expr {min(3, max(0, int($x / ($die_width / 4))))}]
  set row [expr {min(3, max(0, int($y / ($die_height / 4))))}]
  return "r${row}c${column}"
}

# loads of a clock net, by kind
proc clock_loads {net} {
  set flops {}
  set gates {}
  set others {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[$pin isClocked]} {
      lappend flops $pin
    } else {
      lappend others "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  if {[llength $others]} {
    error "clock net [$net getName] drives pins that are neither clock gates nor clock pins: [lrange $others 0 4]"
  }
  return [list $flops $gates]
}

# Leaf level: the clock pins in groups of at most CLOCK_LEAF_LOADS, each group behind a leaf buffer
# at its centroid. Returns the leaf buffers.
proc build_leaves {pins prefix} {
  set items {}
  foreach pin $pins {
    lappend items [concat [location [$pin getInst]] [list $pin]]
  }
  set leaves {}
  foreach group [bisect $items $::env(CLOCK_LEAF_LOADS) $::env(CLOCK_LEAF_SPAN_UM)] {
    set name "${prefix}_leaf[llength $leaves]"
    lassign [centroid $group] x y
    set buffer [new_cell $::env(CLOCK_LEAF_BUFFER) $name $x $y]
    set net [new_net $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $net
    }
    lappend leaves $buffer
  }
  return $leaves
}

# Driver level: leaf buffers in groups of at most CLOCK_GROUP_LEAVES, each group behind its own
# driver (a clock gate or its clone, or a buffer of about a gate's delay for ungated flops).
proc group_leaves {leaves} {
  set items [lmap leaf $leaves {concat [location $leaf] [list $leaf]}]
  return [bisect $items $::env(CLOCK_GROUP_LEAVES) $::env(CLOCK_GROUP_SPAN_UM)]
}

proc drive_group {driver group name} {
  set net [new_net $name]
  set output [clock_output $driver]
  $output disconnect
  $output connect $net
  foreach item $group {
    [[lindex $item 2] findITerm A] connect $net
  }
}

# clone of a clock gate, with the same enable and test enable
proc clone_gate {gate name} {
  lassign [location $gate] x y
  set clone [new_cell [[$gate getMaster] getName] $name $x $y]
  foreach pin_name {ENA SE} {
    [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
  }
  return $clone
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# distribution
# Below each root, a buffer beside it drives one buffer in each half of the die, each of those one
# in each quadrant, and each of those one in each region that holds drivers of the branch: an
# H-tree whose buffers stand at the centres of their halves, quadrants and regions. Every driver
# then starts at the same depth, and no net of the tree reaches further than 66 um.
proc level_centre {level key} {
  global die_width die_height
  switch $level {
    region {
      regexp {r(\d)c(\d)} $key -> row column
      return [list [expr {(2 * $column + 1) * $die_width / 8}] [expr {(2 * $row + 1) * $die_height / 8}]]
    }
    quadrant {
      regexp {q(\d)(\d)} $key -> row column
      return [list [expr {(2 * $column + 1) * $die_width / 4}] [expr {(2 * $row + 1) * $die_height / 4}]]
    }
    half {
      return [list [expr {($key eq "west" ? 1 : 3) * $die_width / 4}] [expr {$die_height / 2}]]
    }
  }
}

# latest arrival and worst slew at the loads of a cell, or at their loads for a depth of 2
proc load_timing {inst {depth 1}} {
  set arrival 0
  set slew 0
  foreach pin [[[clock_output $inst] getNet] getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
    if {$depth > 1} {
      lassign [load_timing [$pin getInst] [expr {$depth - 1}]] load_arrival load_slew
      set arrival [expr {max($arrival, $load_arrival)}]
      set slew [expr {max($slew, $load_slew)}]
    } else {
      set arrival [expr {max($arrival, [clock_arrival $sta_pin slow clk 0])}]
    }
  }
  return [list $arrival $slew]
}

# mean arrival at the clock pins below a cell, depth cells down
proc mean_arrival {inst depth} {
  set total 0.0
  set count 0
  foreach pin [[[clock_output $inst] getNet] getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    if {$depth > 1} {
      lassign [mean_arrival [$pin getInst] [expr {$depth - 1}]] mean pins
      set total [expr {$total + $mean * $pins}]
      incr count $pins
    } else {
      set total [expr {$total + [clock_arrival [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slow clk 0]}]
      incr count
    }
  }
  return [list [expr {$total / max(1, $count)}] $count]
}

# stage delay of a cell (relative), latest arrival at its loads (absolute) or mean arrival at the
# clock pins below it (mean), and worst slew
proc stage_timing {inst absolute depth} {
  lassign [load_timing $inst $depth] arrival slew
  if {$absolute eq "mean"} {
    set arrival [lindex [mean_arrival $inst $depth] 0]
  } elseif {!$absolute} {
    set input [clock_input $inst]
    set arrival [expr {$arrival - [clock_arrival [sta::find_pin [[$input getInst] getName]/[[$input getMTerm] getName]] slow clk 0]}]
  }
  return [list $arrival $slew]
}

proc match_stage {name cells sizes target absolute {depth 1}} {
  set tolerance 2.0
  set held {}
  set direction {}
  for {set pass 0} {$pass < 6} {incr pass} {
    sta::worst_slack_cmd max
    set moved 0
    set spread {}
    foreach inst $cells {
      lassign [stage_timing $inst $absolute $depth] delay slew
      lappend spread $delay
      set step [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$step < 0 || $inst in $held} {
        continue
      }
      # a cell over the slew limit goes up a step and stays there
      if {$slew > $::env(CLOCK_BUILD_SLEW_PS)} {
        if {$step < [llength $sizes] - 1} {
          $inst swapMaster [master [lindex $sizes $step+1]]
          incr moved
        }
        lappend held $inst
        continue
      }
      if {$delay < $target - $tolerance && $step > 0} {
        set move -1
      } elseif {$delay > $target + $tolerance && $step < [llength $sizes] - 1} {
        set move 1
      } else {
        continue
      }
      # a cell that would step back over the target keeps its size
      if {[dict exists $direction $inst] && [dict get $direction $inst] != $move} {
        lappend held $inst
        continue
      }
      dict set direction $inst $move
      $inst swapMaster [master [lindex $sizes $step+$move]]
      incr moved
    }
    puts [format "clock tree: %s, pass %d, %d cells at %.1f to %.1f ps against %.1f, %d resized" $name $pass \
      [llength $cells] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $moved]
    if {!$moved} {
      break
    }
  }

  # the last pass may leave a cell over the slew limit
  for {set pass 0} {$pass < 3} {incr pass} {
    sta::worst_slack_cmd max
    set moved 0
    foreach inst $cells {
      set step [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {[lindex [stage_timing $inst $absolute $depth] 1] > $::env(CLOCK_BUILD_SLEW_PS) && $step < [llength $sizes] - 1} {
        $inst swapMaster [master [lindex $sizes $step+1]]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
