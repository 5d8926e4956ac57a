# floorplan and placement against the plan
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {TARGET_UTILIZATION CHANNEL_WIDTH OBSERVATION_STACK_GAP NORTH_GAP_MIN SOUTH_GAP_MIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    error "$::env(CHECK_CONFIG) does not set $name"
  }
}

# signal layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
if {[dict get $settings MIN_ROUTING_LAYER] ni $signal_layers} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], outside M1 to M7"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}

# utilization at floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / [[$floorplan_block getCoreArea] area]}]
if {abs($utilization - [dict get $settings TARGET_UTILIZATION]) > 2.5} {
  fail [format "utilization at floorplan %.1f%%, target %s%%" $utilization [dict get $settings TARGET_UTILIZATION]]
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SRAMs by master and instance name
set reference_banks {}
set observation_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^gen_ref_bank\[(\d+)\]\.u_ref_bank\.u_sram_(even|odd)\.u_macro$} $name -> slice side]} {
    dict set reference_banks [expr {2 * $slice + ($side eq "odd")}] $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_obs_bank\.gen_sram\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]} {
    dict set observation_banks $bank $inst
  }
}
if {[dict size $reference_banks] != 16 || [dict size $observation_banks] != 4} {
  error "found [dict size $reference_banks] reference and [dict size $observation_banks] observation banks, expected 16 and 4"
}

# Distances within 1 nm count as equal.
proc near {a b} {
  return [expr {abs($a - $b) <= 0.001}]
}
proc box {bank kind} {
  set inst [dict get [expr {$kind eq "ref" ? $::reference_banks : $::observation_banks}] $bank]
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst isFixed]]
}
set channel [dict get $settings CHANNEL_WIDTH]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

# reference rows: facing pairs, even bank west, flush with the core edges
for {set bank 0} {$bank < 16} {incr bank} {
  lassign [box $bank ref] left bottom right top orient fixed
  set south [expr {$bank < 8}]
  set expected [expr {$south ? ($bank % 2 ? "R0" : "MY") : ($bank % 2 ? "MX" : "R180")}]
  if {$orient ne $expected} {
    fail "reference bank $bank is $orient, planned $expected"
  }
  if {!$fixed} {
    fail "reference bank $bank is not fixed"
  }
  if {$south && ![near $bottom $core_bottom]} {
    fail "reference bank $bank is not flush with the south edge"
  }
  if {!$south && ![near $top $core_top]} {
    fail "reference bank $bank is not flush with the north edge"
  }
  if {$bank % 2} {
    set partner [lindex [box [expr {$bank - 1}] ref] 2]
    if {![near [expr {$left - $partner}] $channel]} {
      fail [format "channel of banks %d and %d is %.3f um, planned %s" [expr {$bank - 1}] $bank [expr {$left - $partner}] $channel]
    }
  } elseif {$bank != 0 && $bank != 8 && $bank != 12} {
    set neighbour [lindex [box [expr {$bank - 1}] ref] 2]
    if {![near $left $neighbour]} {
      fail "reference bank $bank does not back onto bank [expr {$bank - 1}]"
    }
  }
}
foreach {bank edge position} [list 0 left $core_left 8 left $core_left 15 right $core_right] {
  lassign [box $bank ref] left bottom right top
  if {![near [set $edge] $position]} {
    fail "reference bank $bank is not flush with the core's $edge edge"
  }
}

# observation stacks against the east edge
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [box $bank obs] left bottom right top orient fixed
  set expected [expr {$bank % 2 ? "R0" : "MY"}]
  if {$orient ne $expected} {
    fail "observation bank $bank is $orient, planned $expected"
  }
  if {!$fixed} {
    fail "observation bank $bank is not fixed"
  }
  if {$bank % 2 && ![near $right $core_right]} {
    fail "observation bank $bank is not flush with the east edge"
  }
  if {$bank % 2 == 0 && ![near [lindex [box [expr {$bank + 1}] obs] 0] [expr {$right + $channel}]]} {
    fail "observation banks $bank and [expr {$bank + 1}] do not face across a $channel um channel"
  }
  set base [expr {$bank < 2 ? $core_bottom : [lindex [box [expr {$bank - 2}] obs] 3] + [dict get $settings OBSERVATION_STACK_GAP]}]
  if {![near $bottom $base]} {
    fail "observation bank $bank is not stacked from the south edge"
  }
}

# row gaps (DR-8)
set north_gap [expr {[lindex [box 12 ref] 0] - [lindex [box 11 ref] 2]}]
set south_gap [expr {[lindex [box 0 obs] 0] - [lindex [box 7 ref] 2]}]
if {$north_gap < [dict get $settings NORTH_GAP_MIN]} {
  fail [format "north gap %.2f um, at least %s" $north_gap [dict get $settings NORTH_GAP_MIN]]
}
if {$south_gap < [dict get $settings SOUTH_GAP_MIN]} {
  fail [format "south pin gap %.2f um, at least %s" $south_gap [dict get $settings SOUTH_GAP_MIN]]
}

# keep-outs: no row within the halo of an SRAM
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst [concat [dict values $reference_banks] [dict values $observation_banks]] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# pins: edge, order and span
source flow/pin_order.tcl
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set edges {west {} south {} north {} east {}}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set name [string map {\\ ""} [$bterm getName]]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M9"} {
      fail "supply pin $name is on $layer, not M9"
    }
    continue
  }
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer"
  }
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list [um [$box yMin]] $name]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list [um [$box yMin]] $name]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [um [$box xMin]] $name]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [um [$box xMin]] $name]
  } else {
    fail "pin $name is not on an edge"
  }
}
set spans [list \
  west [list [lindex [box 0 ref] 3] [lindex [box 8 ref] 1]] \
  south [list [lindex [box 7 ref] 2] [lindex [box 0 obs] 0]] \
  north [list [lindex [box 11 ref] 2] [lindex [box 12 ref] 0]]]
foreach {edge planned} [list west $west_pins south $south_pins north $north_pins east {}] {
  set placed [lsort -real -index 0 [dict get $edges $edge]]
  set names [lmap pin $placed {lindex $pin 1}]
  foreach name $names {
    if {$name ni $planned} {
      fail "pin $name is on the $edge edge"
    }
  }
  if {[llength $planned] && $names ne $planned} {
    set position 0
    while {[lindex $names $position] eq [lindex $planned $position]} {
      incr position
    }
    fail "$edge pins out of order from position $position: [lindex $names $position] where [lindex $planned $position] is planned"
  }
  if {[dict exists $spans $edge]} {
    lassign [dict get $spans $edge] low high
    foreach pin $placed {
      if {[lindex $pin 0] < $low || [lindex $pin 0] > $high} {
        fail "pin [lindex $pin 1] lies outside the $edge span [format {%.2f to %.2f} $low $high]"
      }
    }
  }
}

# scan chains: 7 on clk of equal length, one on pclk, every scan flop once, no chain ending on a
# synchronizer's first stage, each scan output gated by scan_en
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the pins that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $pin
        }
      }
    }
    set nets $next
  }
  return $loads
}
# spare flops are counted apart and must stay out of every chain
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict set spare_flops $inst 1
  } else {
    dict set scan_flops $inst [clock_source [$inst findITerm CLK]]
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set inputs [lmap pin [scan_loads $net] {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $spare_flops $flop]} {
      fail "scan chain $chain holds spare flop [$flop getName]"
      break
    }
    if {[dict exists $chained $flop]} {
      fail "scan flop [$flop getName] is in chains [dict get $chained $flop] and $chain"
      break
    }
    dict set chained $flop $chain
    set clock [dict get $scan_flops $flop]
    if {$clock ne [expr {$chain < 7 ? "clk" : "pclk"}]} {
      fail "scan chain $chain holds [$flop getName], clocked from '$clock'"
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last eq ""} {
    fail "scan chain $chain holds no flop"
    continue
  }
  if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$last getName]]} {
    fail "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  set gate ""
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} {
      set gate [$pin getInst]
    }
  }
  while {$gate ne "" && [is_buffer $gate]} {
    set driven [[$gate findITerm A] getNet]
    set gate ""
    foreach pin [$driven getITerms] {
      if {[$pin isOutputSignal]} {
        set gate [$pin getInst]
      }
    }
  }
  set gate_inputs {}
  if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
    set gate_inputs [lmap pin [$gate getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  }
  set has_enable 0
  set has_last 0
  foreach pin $gate_inputs {
    # scan_en reaches the gate through a long buffer chain
    set source [$pin getNet]
    for {set depth 0} {$depth < 1000} {incr depth} {
      if {[llength [$source getBTerms]] && [[lindex [$source getBTerms] 0] getName] eq "scan_en"} {
        set has_enable 1
        break
      }
      set driver ""
      foreach driving [$source getITerms] {
        if {[$driving isOutputSignal]} {
          set driver $driving
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[$driver getInst] eq $last} {
        set has_last 1
        break
      }
      if {![is_buffer [$driver getInst]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {!$has_enable || !$has_last} {
    fail "scan_out\[$chain\] is not the last flop of its chain ANDed with scan_en"
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
set clock_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
  fail "clk scan chains differ by more than one flop: $clock_lengths"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "floorplan check failed: [llength $failures] problems"
  exit 1
}
puts [format "floorplan check passed: utilization %.1f%% at floorplan, north gap %.2f um, south pin gap %.2f um, scan chains of %s flops, %d spare flops in none" \
  $utilization $north_gap $south_gap [join $lengths /] [dict size $spare_flops]]
