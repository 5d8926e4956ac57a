set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_chains 7
set chain_count 8

# position of grid cell x, y along a Hilbert curve of side 2^order
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops and their clocks
# Spare flops stay out of the chains, so that an ECO can take one without cutting a chain.
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set clocks [get_property [sta::find_pin $name/CLK] clocks]
  set clock_names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  if {[llength $clock_names] != 1 || ![dict exists $flops $clock_names]} {
    error "scan flop $name is clocked by {$clock_names}, not by clk or pclk alone"
  }
  dict lappend flops $clock_names $inst
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops pclk]] on pclk"

# synchronizers
# A first stage is followed in its chain by its own second stage, so that it still feeds that
# flop alone. Each second stage is found from the first through the reset gating.
set second_stage {}
foreach inst [concat {*}[dict values $flops]] {
  if {![regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    continue
  }
  set reached {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend reached $cell
          }
        } else {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1} {
    error "synchronizer stage [$inst getName] reaches [llength $reached] flops, expected its second stage alone"
  }
  dict set second_stage $inst [lindex $reached 0]
}
puts "synchronizers: [dict size $second_stage]"

# chain order
# Flops are chained in the order of a Hilbert curve over the core, so that each scan input comes
# from a neighbour. Each unit is one flop, or a first stage with its second stage, placed at the
# first stage.
set core [$block getCoreArea]
set order 8
set step [expr {max([$core dx], [$core dy]) / double(1 << $order) + 1}]
proc curve_units {insts second_stage core order step} {
  set seconds [dict values $second_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$core xMin]) / $step)}]
    set row [expr {int(($y - [$core yMin]) / $step)}]
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lappend units [list [hilbert_index $order $column $row] $x $y $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $units]]] {lindex $entry 3}]
}

# chains 0 to 6: equal lengths within one flop, cut at unit boundaries
set units [curve_units [dict get $flops clk] $second_stage $core $order $step]
set total [llength [dict get $flops clk]]
set chains {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set length [expr {$total / $clock_chains + ($chain < $total % $clock_chains)}]
  set members {}
  while {[llength $members] < $length} {
    if {![llength $units]} {
      error "scan chain $chain ran out of flops"
    }
    # a pair that would overrun the length waits for the next single flop
    set pick 0
    if {[llength [lindex $units 0]] == 2 && [llength $members] == $length - 1} {
      set pick [lsearch -exact [lmap unit $units {llength $unit}] 1]
      if {$pick < 0} {
        error "scan chain $chain cannot be cut to $length flops"
      }
    }
    lappend members {*}[lindex $units $pick]
    set units [lreplace $units $pick $pick]
  }
  lappend chains $members
}
if {[llength $units]} {
  error "[llength $units] clk scan units left after chain [expr {$clock_chains - 1}]"
}

# chain 7: pclk
lappend chains [concat {*}[curve_units [dict get $flops pclk] $second_stage $core $order $step]]

# stitching
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set dont_touch [$scan_enable isDoNotTouch]
$scan_enable setDoNotTouch 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl: chain, position from scan_in, flop; each QN drives the next SI"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop [lindex $chains $chain] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  # scan_out = last flop AND scan_en, so it stays low in func
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach driver [$port_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [$driver getInst]
    $driver disconnect
    # the tie or buffer that held the port low goes once it drives nothing
    while {$cell ne "NULL"} {
      set loads 0
      set inputs {}
      set outputs {}
      foreach pin [$cell getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal]} {
          lappend outputs [$pin getNet]
          incr loads [expr {[llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] - 1}]
        } else {
          lappend inputs [$pin getNet]
        }
      }
      if {$loads} {
        break
      }
      odb::dbInst_destroy $cell
      foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      set cell NULL
      if {[llength $inputs] == 1 && [llength [[lindex $inputs 0] getITerms]] == 1} {
        set cell [[lindex [[lindex $inputs 0] getITerms] 0] getInst]
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops, ends on [$flop getName]"
}
close $chain_file
$scan_enable setDoNotTouch $dont_touch

# port buffers
# The flow buffers ports before global placement, when the scan ports were not yet connected.
set port_buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set port_y [expr {[$core yMax] - [$port_buffer_master getHeight]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set base [string map {"\[" _ "\]" ""} $name]
    set buffer [odb::dbInst_create $block $port_buffer_master "${base}_buffer"]
    set inner_net [odb::dbNet_create $block "${base}_buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $inner_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      set driver [$port_net getFirstOutput]
      $driver disconnect
      $driver connect $inner_net
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation [[$bterm getBBox] xCenter] $port_y
    $buffer setPlacementStatus PLACED
  }
}
puts "scan ports: [expr {2 * $chain_count}] buffered"
