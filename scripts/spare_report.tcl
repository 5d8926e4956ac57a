# spare cells of a placed or later database
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc stop {message} {
  foreach line [list "FAIL: $message" "SPARE REPORT FAIL"] {
    puts $line
    if {[info exists ::report]} {
      puts $::report $line
    }
  }
  exit 1
}
foreach name {SPARE_ODB SPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![info exists ::env(SPARE_CONFIG)] || $::env(SPARE_CONFIG) eq ""} {
  set ::env(SPARE_CONFIG) flow/config.mk
}
foreach name {SPARE_ODB SPARE_CONFIG} {
  if {![file exists $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
set distance_max 25
if {[info exists ::env(SPARE_DISTANCE_MAX_UM)]} {
  set distance_max $::env(SPARE_DISTANCE_MAX_UM)
}
if {![string is double -strict $distance_max]} {
  stop "SPARE_DISTANCE_MAX_UM is '$distance_max', not a number"
}

# the cells of one group, from the flow's settings
set spare_cells ""
set config [open $::env(SPARE_CONFIG)]
foreach line [split [read $config] \n] {
  regexp {^\s*export\s+SPARE_CELLS\s*[?:]?=\s*(.*?)\s*$} $line -> spare_cells
}
close $config
if {![llength $spare_cells]} {
  stop "$::env(SPARE_CONFIG) does not set SPARE_CELLS"
}
set mix {}
foreach cell [concat $spare_cells TIEHIx1 TIELOx1] {
  dict incr mix ${cell}_ASAP7_75t_R
}

if {[catch {read_db $::env(SPARE_ODB)} message]} {
  stop "cannot read $::env(SPARE_ODB): $message"
}
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
  if {[catch {source $::env(SPARE_EDIT)} message]} {
    stop "the edit $::env(SPARE_EDIT) stopped: $message"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set report [open $::env(SPARE_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# spare instances by group
set groups {}
set types {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_([a-z]+)(\d+)$} $name -> group function number]} {
    fail "spare name $name is not spare_<group>_<function><n>"
    continue
  }
  if {![$inst isPlaced]} {
    fail "spare $name is not placed"
  }
  dict lappend groups $group $inst
  dict incr types [[$inst getMaster] getName]
}
if {![dict size $groups]} {
  stop "no spare cell in $::env(SPARE_ODB)"
}
say "Spare cells of dpd_est in $::env(SPARE_ODB)[expr {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne "" ? ", edited by $::env(SPARE_EDIT)" : ""}]"
say ""
say [format "%-24s %6s" Cell Count]
foreach type [lsort [dict keys $types]] {
  say [format "%-24s %6d" $type [dict get $types $type]]
}
say [format "%-24s %6d in %d groups" total [tcl::mathop::+ {*}[dict values $types]] [dict size $groups]]

# group mix and centres
set centres {}
dict for {group members} $groups {
  set found {}
  set left {}
  set bottom {}
  set right {}
  set top {}
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend left [$box xMin]
    lappend bottom [$box yMin]
    lappend right [$box xMax]
    lappend top [$box yMax]
  }
  dict for {master count} $mix {
    set present [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$present < $count} {
      fail "group $group has $present $master, the mix needs $count"
    }
  }
  dict set centres $group [list [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2.0}]]
}

# taken spares
# A spare is taken once one of its inputs leaves its group's tie nets or its output drives a net.
set taken {}
dict for {group members} $groups {
  set tie_nets [list spare_${group}_one spare_${group}_zero]
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set on_logic {}
    set on_tie 0
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set drives 1
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        if {[$net getName] in $tie_nets} {
          incr on_tie
        } else {
          lappend on_logic [[$iterm getMTerm] getName]
        }
      }
    }
    if {[llength $on_logic] || $drives} {
      dict set taken $inst [list $group $on_logic $on_tie $drives]
    }
  }
}

# spare inputs: every one on a tie of its own group, unless the cell is taken
# A taken cell may keep some inputs on its ties (a NAND2 used as an inverter), but only while its output drives logic.
dict for {group members} $groups {
  foreach inst $members {
    if {[dict exists $taken $inst]} {
      lassign [lrange [dict get $taken $inst] 1 end] on_logic on_tie drives
      if {$on_tie && !$drives} {
        fail "spare [$inst getName] is half connected: [join $on_logic {, }] on logic, $on_tie inputs on the ties of group $group, output open"
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "spare input [$inst getName]/$pin is open"
        continue
      }
      if {[dict exists $taken $inst]} {
        continue
      }
      set driver [$net getFirstOutput]
      set tied [expr {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]
        && [lsearch -exact $members [$driver getInst]] >= 0 && ![llength [$net getBTerms]]}]
      if {$tied} {
        continue
      }
      set source [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        fail "spare flop [$inst getName] is in a scan chain: SI on net [$net getName], driven by $source"
      } else {
        fail "spare input [$inst getName]/$pin is on net [$net getName], driven by $source, not by a tie of group $group"
      }
    }
  }
}

# spare flops: scan output unused, clock traced up to its branch
# Before the tree a spare flop sits on the est gate's output, on the clk port net or on the pclk
# port net. After it, buffers stand between the flop and that gate, clock_always_on or pclk.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 32} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {$port eq "pclk" || ($port eq "clk" && $depth == 0)} {
        return [expr {$port eq "clk" ? "always-on" : "pclk"}]
      }
      return "the $port port through $depth buffers"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[$source getName] eq "u_ctrl.u_gate_est.u_icg"} {
      return est
    }
    if {[$source getName] eq "clock_always_on"} {
      return always-on
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return "[$source getName] ($master)"
    }
    set net [[$source findITerm A] getNet]
    incr depth
  }
  return "no clock net"
}
set branches {est 0 always-on 0 pclk 0}
set branch_groups {est {} always-on {} pclk {}}
set spare_flops 0
dict for {group members} $groups {
  foreach inst $members {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr spare_flops
    set branch [clock_branch $inst]
    if {[dict exists $branches $branch]} {
      dict incr branches $branch
      dict set branch_groups $branch [lsort -unique -integer [concat [dict get $branch_groups $branch] $group]]
    } else {
      fail "spare flop [$inst getName] is on no known clock branch: its clock comes from $branch"
    }
  }
}
say ""
say [format "%-12s %6s  %s" Branch Flops Groups]
dict for {branch count} $branches {
  say [format "%-12s %6d  %s" $branch $count [join [dict get $branch_groups $branch] " "]]
}
say [format "%-12s %6d" total $spare_flops]

# bank channels
# Each SRAM's pin edge is the vertical edge nearer its signal pins. Two SRAMs whose pin edges face
# each other across open core, with no macro between, enclose a channel over their common height.
# Channels of equal span that meet across a stack gap narrower than the channel are one channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  stop "no macro in $::env(SPARE_ODB)"
}
proc bank_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_ref_bank\[(\d+)\]\.u_ref_bank\.u_sram_(even|odd)\.u_macro$} $name -> slice side]} {
    return "reference bank [expr {2 * $slice + ($side eq "odd")}]"
  }
  if {[regexp {^u_obs_bank\.gen_sram\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]} {
    return "observation bank $bank"
  }
  return $name
}
set pin_edge {}
foreach inst $macros {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
    incr count
  }
  if {!$count} {
    stop "[bank_name $inst] has no connected signal pin"
  }
  set box [$inst getBBox]
  dict set pin_edge $inst [expr {$sum / $count - [$box xMin] < [$box xMax] - $sum / $count ? "west" : "east"}]
}
set boxes {}
foreach west $macros {
  set west_box [$west getBBox]
  if {[dict get $pin_edge $west] ne "east"} {
    continue
  }
  foreach east $macros {
    set east_box [$east getBBox]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {[dict get $pin_edge $east] ne "west" || [$east_box xMin] <= [$west_box xMax] || $top <= $bottom} {
      continue
    }
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] && [$box yMax] > $bottom && [$box yMin] < $top} {
        set between 1
      }
    }
    if {!$between} {
      lappend boxes [list [$west_box xMax] $bottom [$east_box xMin] $top [list $west $east]]
    }
  }
}
set channels {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
  lassign $box left bottom right top pair
  set merged 0
  foreach index [lsearch -all [lmap channel $channels {lindex $channel 0}] *] {
    lassign [lindex $channels $index] other_left other_bottom other_right other_top other_pair
    if {$left == $other_left && $right == $other_right && $bottom >= $other_top && $bottom - $other_top < $right - $left} {
      lset channels $index [list $left $other_bottom $right $top [concat $other_pair $pair]]
      set merged 1
    }
  }
  if {!$merged} {
    lappend channels $box
  }
}
foreach inst $macros {
  set faced 0
  foreach channel $channels {
    if {$inst in [lindex $channel 4]} {
      set faced 1
    }
  }
  if {!$faced} {
    fail "[bank_name $inst] faces no bank channel"
  }
}

# groups per channel
say ""
say [format "%-44s %17s %17s  %s" "Bank channel" "x um" "y um" Groups]
set channel_groups {}
foreach channel $channels {
  lassign $channel left bottom right top pair
  set inside {}
  dict for {group centre} $centres {
    lassign $centre x y
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lappend inside $group
    }
  }
  set numbers {}
  foreach inst $pair {
    set name [bank_name $inst]
    if {[regexp {^(\w+) bank (\d+)$} $name -> kind number]} {
      dict lappend numbers "$kind banks" $number
    } else {
      dict lappend numbers macros $name
    }
  }
  set label [join [dict values [dict map {kind members} $numbers {
    set members [lsort -dictionary $members]
    string cat $kind " " [join [lrange $members 0 end-1] ", "] " and " [lindex $members end]
  }]] ", "]
  say [format "%-44s %7.2f to %6.2f %7.2f to %6.2f  %s" $label [um $left] [um $right] [um $bottom] [um $top] \
    [expr {[llength $inside] ? [join [lsort -integer $inside] " "] : "none"}]]
  if {![llength $inside]} {
    fail "bank channel of $label holds no spare group"
  }
  lappend channel_groups {*}$inside
}
say "[dict size $groups] groups: [llength $channel_groups] in [llength $channels] bank channels, [expr {[dict size $groups] - [llength $channel_groups]}] on the grid"

# clock-tree cells: buffers, inverters and gates reached from the clock ports
set clock_cells {}
set pending {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no $port port net"
  }
  lappend pending [$bterm getNet]
}
set visited {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^(BUF|HB|INV)} $master]
    if {!$buffer && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# groups with a free cell, by type
set free_groups {}
dict for {group members} $groups {
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![dict exists $taken $inst]} {
      dict lappend free_groups $master $group
    }
  }
}
set any_free [lsort -unique -integer [concat {*}[dict values $free_groups]]]
if {![llength $any_free]} {
  stop "no free spare cell left in $::env(SPARE_ODB)"
}

# largest distance from a logic cell to the nearest of some groups, centre to centre
# A cell nearer to some group than the largest distance so far cannot set it, so its search stops there.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]
      || [string match spare_* [$inst getName]] || [dict exists $clock_cells $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![llength $logic_cells]} {
  stop "no logic cell in $::env(SPARE_ODB)"
}
proc farthest_cell {group_names} {
  set group_points [lmap name $group_names {dict get $::centres $name}]
  set largest -1.0
  set farthest {}
  foreach cell $::logic_cells {
    lassign $cell inst x y
    set nearest 1e18
    set nearest_group ""
    foreach point $group_points name $group_names {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $name
        if {$nearest <= $largest} {
          break
        }
      }
    }
    if {$nearest > $largest} {
      set largest $nearest
      set farthest [list $inst $x $y $nearest_group]
    }
  }
  return [list $largest {*}$farthest]
}
set overall [farthest_cell $any_free]
lassign $overall largest inst x y group
lassign [dict get $centres $group] group_x group_y
say ""
set line [format "largest distance from a logic cell to a group: %.2f um, from %s (%s) at (%.2f, %.2f) um to group %s at (%.2f, %.2f) um, over %d logic cells, limit %s um" \
  [um $largest] [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $group [um $group_x] [um $group_y] [llength $logic_cells] $distance_max]
say $line
if {[um $largest] > $distance_max} {
  fail [format "largest distance %.2f um, from %s to group %s, is over the limit of %s um" [um $largest] [$inst getName] $group $distance_max]
}

# cells taken and the spares left
say ""
say "spare cells taken: [dict size $taken]"
if {[dict size $taken]} {
  set taken_counts {}
  dict for {inst use} $taken {
    dict incr taken_counts [list [[$inst getMaster] getName] [lindex $use 0]]
  }
  say ""
  say [format "%-24s %6s %6s" Cell Group Taken]
  foreach key [lsort -index 0 [lsort -integer -index 1 [dict keys $taken_counts]]] {
    say [format "%-24s %6s %6d" {*}$key [dict get $taken_counts $key]]
  }
  say ""
  say [format "%-24s %6s  %s" "Taken cell" Group Cell]
  set rows [lmap {inst use} $taken {list [$inst getName] [lindex $use 0] [[$inst getMaster] getName]}]
  foreach row [lsort -index 0 $rows] {
    say [format "%-24s %6s  %s" {*}$row]
  }
}
say ""
say "largest distance from a logic cell to a free cell of each type, over the groups that still have one:"
foreach type [lsort [dict keys $types]] {
  if {[string match TIE* $type]} {
    continue
  }
  if {![dict exists $free_groups $type]} {
    say [format "%-24s no free cell left" $type]
    continue
  }
  set type_groups [lsort -unique -integer [dict get $free_groups $type]]
  set result [expr {$type_groups eq $any_free ? $overall : [farthest_cell $type_groups]}]
  lassign $result largest inst x y group
  say [format "%-24s %6.2f um, from %s to group %s, %d groups" $type [um $largest] [$inst getName] $group [llength $type_groups]]
}

say ""
foreach failure $failures {
  say "FAIL: $failure"
}
if {[llength $failures]} {
  say "SPARE REPORT FAIL"
  close $report
  exit 1
}
say "SPARE REPORT PASS"
close $report
