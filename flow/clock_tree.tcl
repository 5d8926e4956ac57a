set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $dbu}]
set ::die_height [expr {double([$die dy]) / $dbu}]

set ::clock_tree_cells {}
set ::clock_region {}
set leaf_count 0
set fanouts {}

# root gates at the die centre
set centre_x [expr {[$die xCenter] / double($dbu)}]
set centre_y [expr {[$die yCenter] / double($dbu)}]
set root_gates {}
foreach branch {cap est mem} {
  set gate [$block findInst u_ctrl.u_gate_$branch.u_icg]
  if {$gate eq "NULL"} {
    error "root gate u_ctrl.u_gate_$branch not found"
  }
  $gate swapMaster [master $::env(CLOCK_ROOT_GATE)]
  dict set root_gates $branch $gate
}
set offset -3.0
dict for {branch gate} $root_gates {
  place_at $gate [expr {$centre_x + $offset}] $centre_y
  set offset [expr {$offset + 2.0}]
}

# trunk
# One buffer a third of the way from the clk pin drives the root gates at the centre.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_y [expr {[[$clock_port getBBox] yCenter] / double($dbu)}]
set trunk [new_cell $::env(CLOCK_TRUNK_BUFFER) clock_trunk \
  [expr {[[$clock_port getBBox] xCenter] / double($dbu)}] [expr {$port_y - ($port_y - $centre_y) / 3}]]
set trunk_net [new_net clock_trunk]
foreach pin [$clock_net getITerms] {
  $pin disconnect
  $pin connect $trunk_net
}
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net

# always-on branch
# The control state machine, the synchronizers and the gate-enable flops run with every root gate
# closed. They get a branch of their own behind a buffer of about a root gate's delay.
set always_on [new_cell $::env(CLOCK_ALWAYS_ON_BUFFER) clock_always_on [expr {$centre_x + 3.0}] $centre_y]
set always_on_net [new_net clock_always_on]
foreach pin [$trunk_net getITerms] {
  if {[$pin getIoType] eq "INPUT" && [$pin getInst] ni [dict values $root_gates]} {
    $pin disconnect
    $pin connect $always_on_net
  }
}
[$always_on findITerm A] connect $trunk_net
[$always_on findITerm Y] connect $always_on_net
set roots [dict create aon $always_on]
dict for {branch gate} $root_gates {
  dict set roots $branch $gate
}

# SRAM gates beside their macros' clock pins
# The clock pin is 25 fF, so only the strongest gates keep its slew under the limit at SS.
set sram_gates {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin [$macro findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$pin getNet] getITerms]] != 2} {
    error "clock pin of [$macro getName] is not driven by a clock gate of its own"
  }
  $gate swapMaster [master $::env(CLOCK_SRAM_GATE)]
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set step [expr {[[$gate getMaster] getWidth] / double($dbu) / 2 + 2.5}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {$pin_x / double($dbu) - $step}]
  } else {
    set x [expr {$pin_x / double($dbu) + $step}]
  }
  place_at $gate $x [expr {$pin_y / double($dbu)}]
  lappend sram_gates $gate
}
puts "clock tree: [llength $sram_gates] SRAM gates $::env(CLOCK_SRAM_GATE) beside their macros"

# SRAM groups
# The gates of a facing pair stand a channel apart and share their writers, so each pair gets a
# buffer of its own, sized toward its own writers. Gates closer than CLOCK_SRAM_GROUP_UM form a group.
set sram_groups {}
foreach gate $sram_gates {
  lassign [location $gate] x y
  set joined -1
  foreach index [lsearch -all [lmap group $sram_groups {lindex $group 0}] *] {
    foreach member [lindex $sram_groups $index] {
      lassign [location $member] member_x member_y
      if {abs($x - $member_x) + abs($y - $member_y) <= $::env(CLOCK_SRAM_GROUP_UM)} {
        set joined $index
      }
    }
  }
  if {$joined < 0} {
    lappend sram_groups [list $gate]
  } else {
    lset sram_groups $joined [concat [lindex $sram_groups $joined] [list $gate]]
  }
}
set sram_group_key {}
foreach group $sram_groups index [lsearch -all [lmap group $sram_groups {lindex $group 0}] *] {
  set key "[region_of {*}[centroid [lmap gate $group {location $gate}]]]_sram_$index"
  foreach gate $group {
    dict set sram_group_key $gate $key
  }
}
puts "clock tree: [llength $sram_groups] SRAM groups of [join [lsort -unique [lmap group $sram_groups {llength $group}]] { or }] gates"

# Spare flops are grouped into leaves with the ungated flops of the nearest region of their branch
# that has any, so that a flop taken into use is clocked whenever its branch is. A region with only
# spares would get a lightly loaded leaf, driver and region buffer of its own, 15 ps ahead of every
# other sink, and spares hung on the nearest existing leaf net, up to 40 um away, read up to 410 ps.
proc split_spares {pins} {
  set logic {}
  set spares {}
  foreach pin $pins {
    if {[string match spare_* [[$pin getInst] getName]]} {
      lappend spares $pin
    } else {
      lappend logic $pin
    }
  }
  return [list $logic $spares]
}
proc nearest_region {pin regions} {
  if {![llength $regions]} {
    error "no ungated flop on the branch of spare [[$pin getInst] getName]"
  }
  lassign [location [$pin getInst]] x y
  set nearest ""
  set best 1e30
  foreach region $regions {
    lassign [level_centre region $region] centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$region eq [region_of $x $y]} {
      set distance 0
    }
    if {$distance < $best} {
      set best $distance
      set nearest $region
    }
  }
  return $nearest
}
set spare_count 0

# drivers of each branch
# Every clock pin below a root hangs from exactly one leaf buffer, and every leaf buffer from a
# driver: a clock gate, a clone of one, or a buffer for the ungated flops of a region.
set drivers {}
set gate_count 0
set clone_count 0
dict for {branch root} $roots {
  lassign [clock_loads [[clock_output $root] getNet]] flops gates
  lassign [split_spares $flops] flops spares
  set branch_drivers {}

  set by_region {}
  foreach pin $flops {
    dict lappend by_region [region_of {*}[location [$pin getInst]]] $pin
  }
  set regions [dict keys $by_region]
  foreach pin $spares {
    dict lappend by_region [nearest_region $pin $regions] $pin
  }
  incr spare_count [llength $spares]
  dict for {region pins} $by_region {
    set leaves [build_leaves $pins "clock_${branch}_${region}"]
    set number 0
    foreach group [group_leaves $leaves] {
      set name "clock_${branch}_${region}_driver$number"
      lassign [centroid $group] x y
      set driver [new_cell $::env(CLOCK_DRIVER_BUFFER) $name $x $y]
      drive_group $driver $group $name
      lappend branch_drivers $driver
      dict lappend fanouts [llength $group] $name
      incr number
    }
  }

  foreach gate $gates {
    if {$gate in $sram_gates} {
      lappend branch_drivers $gate
      continue
    }
    lassign [clock_loads [[clock_output $gate] getNet]] pins nested
    if {[llength $nested]} {
      error "clock gate [$gate getName] drives other clock gates"
    }
    $gate swapMaster [master $::env(CLOCK_GATE)]
    set leaves [build_leaves $pins "clock_gate$gate_count"]
    set groups [group_leaves $leaves]
    set number 0
    foreach group $groups {
      if {$number == 0} {
        set driver $gate
      } else {
        set driver [clone_gate $gate "clock_gate${gate_count}_clone$number"]
        incr clone_count
      }
      place_at $driver {*}[centroid $group]
      drive_group $driver $group "clock_gate${gate_count}_$number"
      lappend branch_drivers $driver
      dict lappend fanouts [llength $group] [$driver getName]
      incr number
    }
    incr gate_count
  }
  dict set drivers $branch $branch_drivers
}
puts "clock tree: $gate_count clock gates $::env(CLOCK_GATE), $clone_count clones"

dict for {branch root} $roots {
  set levels [list [dict get $drivers $branch]]
  set early {}
  foreach level {region quadrant half} {
    set groups {}
    set children [lindex $levels end]
    # SRAM gates lead the flops, so their region buffers hang one level higher
    if {$level eq "quadrant"} {
      set early {}
      set others {}
      foreach child $children {
        if {[string match *_sram* [$child getName]]} {
          lappend early $child
        } else {
          lappend others $child
        }
      }
      set children $others
    } elseif {$level eq "half"} {
      set children [concat $children $early]
    }
    foreach child $children {
      if {$level eq "region"} {
        set key [expr {$child in $sram_gates ? [dict get $sram_group_key $child] : [region_of {*}[location $child]]}]
      } else {
        regexp {r(\d)c(\d)} [dict get $::clock_region $child] -> row column
        set key [dict get [dict create quadrant q[expr {$row / 2}][expr {$column / 2}] \
          half [lindex {west east} [expr {$column / 2}]]] $level]
      }
      dict lappend groups $key $child
    }
    set buffers {}
    dict for {key children} $groups {
      # a crowded region, quadrant or half gets more than one buffer
      # A half's loads lie north and south of its centre. One net to all of them ended release 1.0
      # at 58.8 ps of slew on the largest buffer, so a half gets a driver for each side and more
      # where a side's loads span over CLOCK_HALF_SPAN_UM.
      set parts {}
      set limit [expr {$level eq "region" ? $::env(CLOCK_REGION_LOADS) : $::env(CLOCK_DISTRIBUTION_LOADS)}]
      set sides [list $children]
      set span 1e9
      if {$level eq "half"} {
        set sides [list {} {}]
        foreach child $children {
          set side [expr {[lindex [location $child] 1] < $::die_height / 2}]
          lset sides $side [concat [lindex $sides $side] [list $child]]
        }
        set span $::env(CLOCK_HALF_SPAN_UM)
      }
      foreach side $sides {
        if {![llength $side]} {
          continue
        }
        foreach part [bisect [lmap child $side {concat [location $child] [list $child]}] $limit $span] {
          lappend parts [lmap item $part {lindex $item 2}]
        }
      }
      set number 0
      foreach part $parts {
        set name clock_${branch}_$key[expr {[llength $parts] > 1 ? "_$number" : ""}]
        # SRAM gates stand in pairs at the channel mouths, and their buffer stands between them
        if {[string match *_sram_* $key]} {
          set target [centroid [lmap child $part {location $child}]]
        } else {
          set target [level_centre $level $key]
        }
        set cell [dict get [dict create region $::env(CLOCK_REGION_BUFFER) quadrant $::env(CLOCK_DISTRIBUTION_BUFFER) \
          half $::env(CLOCK_HALF_BUFFER)] $level]
        set buffer [new_cell $cell $name {*}$target]
        if {$level eq "region"} {
          dict set ::clock_region $buffer [lindex [split $key _] 0]
        } elseif {$level eq "quadrant"} {
          regexp {q(\d)(\d)} $key -> row column
          dict set ::clock_region $buffer r[expr {2 * $row}]c[expr {2 * $column}]
        }
        set net [new_net $name]
        [$buffer findITerm Y] connect $net
        foreach child $part {
          move_input $child $net
        }
        lappend buffers $buffer
        incr number
      }
    }
    lappend levels $buffers
  }

  # one centre buffer for each half, since one for the split halves of mem read 64.5 ps of slew
  set halves {}
  foreach buffer [lindex $levels end] {
    regexp {_(west|east)(_\d+)?$} [$buffer getName] -> half
    dict lappend halves $half $buffer
  }
  lassign [location $root] x y
  dict for {half buffers} $halves {
    set name clock_${branch}_centre_$half
    set centre [new_cell $::env(CLOCK_DISTRIBUTION_BUFFER) $name $x [expr {$y - 1.5}]]
    [$centre findITerm A] connect [[clock_output $root] getNet]
    set centre_net [new_net $name]
    [$centre findITerm Y] connect $centre_net
    foreach buffer $buffers {
      move_input $buffer $centre_net
    }
  }
}

# pclk: one buffer at the port, then drivers and leaves as on clk
set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
set pclk_trunk [new_cell $::env(CLOCK_TRUNK_BUFFER) clock_pclk_trunk \
  [expr {[[$pclk_port getBBox] xCenter] / double($dbu)}] [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]]
lassign [clock_loads $pclk_net] pins gates
incr spare_count [llength [lindex [split_spares $pins] 1]]
set pclk_trunk_net [new_net clock_pclk_trunk]
[$pclk_trunk findITerm A] connect $pclk_net
[$pclk_trunk findITerm Y] connect $pclk_trunk_net
set leaves [build_leaves $pins clock_pclk]
set number 0
foreach group [group_leaves $leaves] {
  set name "clock_pclk_driver$number"
  set driver [new_cell $::env(CLOCK_DRIVER_BUFFER) $name {*}[centroid $group]]
  [$driver findITerm A] connect $pclk_trunk_net
  drive_group $driver $group $name
  dict lappend fanouts [llength $group] $name
  incr number
}
foreach gate $gates {
  lassign [clock_loads [[clock_output $gate] getNet]] pins nested
  $gate swapMaster [master $::env(CLOCK_GATE)]
  set leaves [build_leaves $pins "clock_pgate$number"]
  set groups [group_leaves $leaves]
  if {[llength $groups] > 1} {
    error "pclk gate [$gate getName] needs a clone"
  }
  place_at $gate {*}[centroid [lindex $groups 0]]
  drive_group $gate [lindex $groups 0] "clock_pgate$number"
  move_input $gate $pclk_trunk_net
  dict lappend fanouts [llength [lindex $groups 0]] [$gate getName]
  incr number
}

puts "clock tree: $spare_count spare flops in the ungated leaf groups of their branch"

# nets left without loads
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# legal places, then the tree stays where it is built
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# stage matching
# Loads still differ from cell to cell (1 to 20 flops on a leaf buffer, 1 to 6 leaf buffers on a
# driver, 1 to 8 drivers on a region buffer). Level by level from the leaves up, so that each
# level sees the final input load of the one below, every cell is sized a step at a time toward
# the level's common stage delay, from its input to the latest of its loads, while its slew stays
# under the build limit. Last, the buffer above each group of SRAM gates is sized toward the lead
# of the SRAM clock pins on the flops.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# below the weakest SLVT cell, the same cell in LVT and then RVT slows a lightly loaded stage further
set buffer_sizes [concat BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L \
  [lmap size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {string cat BUF $size _ASAP7_75t_SL}]]
set gate_sizes [concat ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L [lmap size {x2 x3 x4 x5} {string cat ICG $size _ASAP7_75t_SL}]]
set region_buffers {}
set sram_buffers {}
set clk_leaves {}
foreach inst $::clock_tree_cells {
  set name [$inst getName]
  if {[regexp {^clock_(aon|cap|est|mem)_r\dc\d_sram} $name]} {
    lappend sram_buffers $inst
  } elseif {[regexp {^clock_(aon|cap|est|mem)_r\dc\d} $name] && ![string match *_driver* $name] && ![string match *_leaf* $name]} {
    lappend region_buffers $inst
  } elseif {[string match *_leaf* $name] && ![string match clock_p* $name]} {
    lappend clk_leaves $inst
  }
}
set driver_buffers {}
set driver_gates {}
dict for {branch branch_drivers} $drivers {
  foreach driver $branch_drivers {
    if {$driver in $sram_gates} {
      continue
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      lappend driver_gates $driver
    } else {
      lappend driver_buffers $driver
    }
  }
}

foreach level {leaf driver region} groups [list [list $clk_leaves] [list $driver_buffers $driver_gates] [list $region_buffers]] {
  sta::worst_slack_cmd max
  set delays {}
  foreach cells $groups {
    foreach inst $cells {
      lappend delays [lindex [stage_timing $inst 0 1] 0]
    }
  }
  set target [percentile $delays 0.75]
  foreach cells $groups {
    set sizes [expr {[string match ICG* [[[lindex $cells 0] getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    match_stage "$level level" $cells $sizes $target 0
  }
}

# the SRAM targets read the writers' arrival afresh, after the resizing above
estimate_parasitics -placement

sta::worst_slack_cmd max
foreach buffer $sram_buffers {
  set writers {}
  foreach gate_pin [[[clock_output $buffer] getNet] getITerms] {
    if {[$gate_pin getIoType] eq "INPUT"} {
      set macro_pin [lindex [[[clock_output [$gate_pin getInst]] getNet] getITerms] 0]
      if {[$macro_pin getIoType] ne "INPUT"} {
        set macro_pin [lindex [[[clock_output [$gate_pin getInst]] getNet] getITerms] 1]
      }
      set writers [concat $writers [sram_writers [sta::find_pin [[$macro_pin getInst] getName]/clk]]]
    }
  }
  set target [expr {[lindex [arrival_range $writers slow] 1] - $::env(CLOCK_SRAM_LEAD_PS)}]
  match_stage "SRAM branch [$buffer getName]" [list $buffer] $buffer_sizes $target mean 2

  # a branch still early by more than a pad's delay is padded at its own root
  for {set pads 0} {$pads < 3} {incr pads} {
    sta::worst_slack_cmd max
    set arrival [lindex [stage_timing $buffer mean 2] 0]
    if {$arrival > $target - $::env(CLOCK_PAD_PS)} {
      break
    }
    set pad [new_cell $::env(CLOCK_PAD_BUFFER) [$buffer getName]_pad$pads {*}[location $buffer]]
    set pad_net [new_net [$buffer getName]_pad$pads]
    [$pad findITerm A] connect [[clock_input $buffer] getNet]
    [$pad findITerm Y] connect $pad_net
    move_input $buffer $pad_net
    estimate_parasitics -placement
    match_stage "SRAM branch [$buffer getName], pad $pads" [list $buffer] $buffer_sizes $target mean 2
  }
}
detailed_placement

set tree_cells [concat $::clock_tree_cells [dict values $root_gates] $sram_gates]
foreach driver [concat {*}[dict values $drivers]] {
  lappend tree_cells $driver
}
foreach inst [lsort -unique $tree_cells] {
  $inst setPlacementStatus FIRM
}
global_connect

set histogram [lsort -integer -stride 2 [dict map {leaves names} $fanouts {llength $names}]]
puts "clock tree: [llength [lsort -unique $tree_cells]] cells; drivers by number of leaf buffers: $histogram"
