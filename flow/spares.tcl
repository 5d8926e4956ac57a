set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]

# bank channels
# Two macros whose facing edges stand CHANNEL_WIDTH apart and overlap in height enclose a channel.
# The observation stacks give two such boxes, one above the other, which make one channel.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
set boxes {}
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {abs([$east_box xMin] - [$west_box xMax] - $channel) <= $dbu && $top > $bottom} {
      lappend boxes [list [$west_box xMax] $bottom [$east_box xMin] $top]
    }
  }
}
set channels {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
  lassign [lindex $channels end] left bottom right top
  if {[llength $channels] && [lindex $box 0] == $left && [lindex $box 2] == $right && [lindex $box 1] - $top <= $dbu} {
    lset channels end 3 [lindex $box 3]
  } else {
    lappend channels $box
  }
}

# group targets
# A channel gets one group for every two grid pitches of its length, at even steps along its
# middle. The rest of the rows, less the channels, gets groups at the centres of a grid of at most
# SPARE_PITCH_UM in each of its rectangles.
set targets {}
foreach box $channels {
  lassign $box left bottom right top
  set count [expr {max(1, int(ceil(double($top - $bottom) / (2 * $pitch))))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [list channel [expr {($left + $right) / 2}] [expr {$bottom + ($top - $bottom) * (2 * $index + 1) / (2 * $count)}]]
  }
}
set free [odb::newSetFromRect 0 0 0 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [odb::orSet $free [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach box $channels {
  lassign $box left bottom right top
  set free [odb::subtractSet $free [odb::newSetFromRect $left $bottom $right $top]]
}
set minimum [expr {round($::env(SPARE_MIN_REGION_UM) * $dbu)}]
foreach box [odb::getRectangles $free] {
  set width [$box dx]
  set height [$box dy]
  if {$width < $minimum || $height < $minimum} {
    continue
  }
  set columns [expr {int(ceil(double($width) / $pitch))}]
  set rows [expr {int(ceil(double($height) / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend targets [list grid [expr {[$box xMin] + $width * (2 * $column + 1) / (2 * $columns)}] \
        [expr {[$box yMin] + $height * (2 * $row + 1) / (2 * $rows)}]]
    }
  }
}

# legal run of sites near a target
# A group stands in one row, clear of every fixed cell and of the groups placed before it.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_run {row width x y obstacles} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach interval $intervals {
      lassign $interval low high
      if {$right <= $low || $left >= $high} {
        lappend cut $interval
        continue
      }
      if {$left > $low} {
        lappend cut [list $low $left]
      }
      if {$right < $high} {
        lappend cut [list $right $high]
      }
    }
    set intervals $cut
  }
  set best {}
  foreach interval $intervals {
    lassign $interval low high
    set origin [lindex [$row getOrigin] 0]
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set high [expr {$origin + ($high - $origin) / $site * $site}]
    if {$high - $low < $width} {
      continue
    }
    set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set start [expr {min(max($start, $low), $high - $width)}]
    set cost [expr {abs($start + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $start]
    }
  }
  return $best
}

# cells of a group
set cell_names [lmap cell $::env(SPARE_CELLS) {string cat $cell _ASAP7_75t_R}]
lappend cell_names TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
set width 0
foreach name $cell_names {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  incr width [$master getWidth]
}

# placement
set groups {}
set rows [$block getRows]
foreach target $targets {
  lassign $target kind x y
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top > $y - $pitch && $bottom < $y + $pitch && $right > $x - 2 * $pitch && $left < $x + 2 * $pitch} {
      lappend near $obstacle
    }
  }
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) > $pitch / 2} {
      continue
    }
    set run [free_run $row $width $x $y $near]
    if {[llength $run] && (![llength $best] || [lindex $run 0] < [lindex $best 0])} {
      set best [list [lindex $run 0] [lindex $run 1] $row]
    }
  }
  if {![llength $best]} {
    error [format "spare cells: no free run of %.3f um near (%.1f, %.1f) um" [expr {double($width) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign $best cost start row
  set row_box [$row getBBox]
  lappend obstacles [list $start [$row_box yMin] [expr {$start + $width}] [$row_box yMax]]
  lappend groups [list $kind $start $row]
}

# clock branches of the spare flops
# The groups nearest the control logic take the always-on branch (clk ahead of the root gates),
# the two nearest the register file pclk, and the rest the gated estimation branch.
proc logic_centre {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
      incr count
    }
  }
  if {!$count} {
    error "spare cells: no cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc nearest_groups {groups centre count taken} {
  lassign $centre x y
  set ranked {}
  foreach index [lsearch -all -exact [lmap group $groups {lindex $group 0}] grid] {
    if {$index in $taken} {
      continue
    }
    lassign [lindex $groups $index] kind start row
    set box [$row getBBox]
    lappend ranked [list [expr {hypot($start - $x, [$box yCenter] - $y)}] $index]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}
set always_on [nearest_groups $groups [logic_centre u_ctrl.*] $::env(SPARE_ALWAYS_ON_GROUPS) {}]
set register_file [nearest_groups $groups [logic_centre u_apb_regs.*] $::env(SPARE_PCLK_GROUPS) $always_on]
set clock_nets [dict create \
  est [[[$block findInst u_ctrl.u_gate_est.u_icg] findITerm GCLK] getNet] \
  aon [[$block findBTerm clk] getNet] \
  pclk [[$block findBTerm pclk] getNet]]

# instances and ties
# Every input is tied through the group's own tie cells: NAND and AOI inputs high, the rest low,
# so each tie drives some of the group and an ECO finds both levels at hand.
set spares {}
set flops {}
foreach group $groups index [lsearch -all [lmap group $groups {lindex $group 0}] *] {
  lassign $group kind start row
  set branch [expr {$index in $always_on ? "aon" : ($index in $register_file ? "pclk" : "est")}]
  set x $start
  set counts {}
  set members {}
  foreach name $cell_names {
    set master [$db findMaster $name]
    regexp {^([A-Z]+)} $name -> function
    set function [string tolower $function]
    set number [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master "spare_${index}_$function$number"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    dict set members $function$number $inst
    lappend spares $inst
  }
  set one [odb::dbNet_create $block "spare_${index}_one"]
  set zero [odb::dbNet_create $block "spare_${index}_zero"]
  [[dict get $members tiehi0] findITerm H] connect $one
  [[dict get $members tielo0] findITerm L] connect $zero
  dict for {function inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [dict get $clock_nets $branch]
        lappend flops $inst
      } elseif {[regexp {^(nand|aoi)} $function]} {
        $iterm connect $one
      } else {
        $iterm connect $zero
      }
    }
  }
  puts [format "spare group %d: %s, %s branch, %d cells at (%.2f, %.2f) um" $index $kind $branch [dict size $members] \
    [expr {double($start) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
}

# The flops stay free of dont_touch until the clock tree has hung them on its leaf buffers.
global_connect
foreach inst $spares {
  if {$inst ni $flops} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells: [llength $groups] groups, [llength [lsearch -all -exact [lmap group $groups {lindex $group 0}] channel]] in [llength $channels] channels, [llength $spares] cells, [llength $flops] flops"
