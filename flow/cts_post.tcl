set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# cells of the tree between a clock pin and the clk port, nearest first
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

# SRAM clock pins back on their own gates
dict for {macro gate} $::sram_gates {
  [[$block findInst $macro] findITerm clk] connect [[[$block findInst $gate] findITerm GCLK] getNet]
}

# flops that drive each SRAM's inputs, found before the tree is edited
set references {}
dict for {name gate} $::sram_gates {
  set macro [$block findInst $name]
  set launching {}
  foreach start [get_fanin -to [get_pins -of_objects [sta::find_instance $name] -filter "direction==input && lib_pin_name!=clk"] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend launching [[sta::sta_to_db_pin $start] getInst]
    }
  }
  if {![llength $launching]} {
    error "no register drives $name"
  }
  dict set references $macro $launching
}

estimate_parasitics -placement
report_clock_tree slow

# clock pin slew
# The builder leaves small gated nets unclustered, with up to 80 flops on one driver, and some leaves
# spread over 80 um. Each flop clock net over the slew limit at SS is cut along its longer side into
# groups of at most CLOCK_SPLIT_LOADS, each driven by a buffer at its centroid.
set slow_nets {}
foreach pin [concat [flop_clock_pins clk] [flop_clock_pins pclk]] {
  if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_PS)} {
    dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
  }
}
set split 0
foreach net [dict keys $slow_nets] {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $x $y [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $::env(CLOCK_SPLIT_LOADS) - 1) / $::env(CLOCK_SPLIT_LOADS)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $::env(CLOCK_REPAIR_BUFFER) -load_pins [lmap load $group {lindex $load 2}] \
      -buffer_name clock_slew_buffer -location [list $x $y]
    incr split
  }
}
puts "clock slew: [dict size $slow_nets] flop clock nets over $::env(CLOCK_SLEW_PS) ps, $split buffers"
estimate_parasitics -placement

# over-padded branches
# The builder's latency balancing overshoots on some branches, the free-running registers by up
# to 100 ps. While a sink behind a delay buffer is later than the latest sink that has none, the
# delay buffer nearest that sink is taken out.
set sinks [concat [flop_clock_pins clk] [sram_clock_pins]]
# A pass takes out one buffer per late sink. After 12 passes R10 still had seven ahead of one SRAM
# gate, 100 ps late.
for {set pass 0} {$pass < 40} {incr pass} {
  set unpadded 0
  set late {}
  sta::worst_slack_cmd max
  foreach pin $sinks {
    set arrival [clock_arrival $pin slow clk 0]
    set buffers {}
    foreach cell [cells_above [sta::sta_to_db_pin $pin]] {
      if {[string match delaybuf_* [$cell getName]]} {
        lappend buffers $cell
      }
    }
    if {![llength $buffers]} {
      set unpadded [expr {max($unpadded, $arrival)}]
    } else {
      lappend late [list $arrival [lindex $buffers 0]]
    }
  }
  set limit [expr {max($unpadded, $::env(CLOCK_INSERTION_PS)) + 10}]
  set removed {}
  foreach entry $late {
    lassign $entry arrival buffer
    if {$arrival > $limit && $buffer ni $removed} {
      lappend removed $buffer
    }
  }
  puts [format "delay buffers, pass %d: latest unpadded sink %.1f ps, %d taken out" $pass $unpadded [llength $removed]]
  if {![llength $removed]} {
    break
  }
  # with an empty or unmatched argument remove_buffers strips every buffer, the tree's too
  remove_buffers {*}[lmap buffer $removed {$buffer getName}]
  estimate_parasitics -placement
}
report_clock_tree slow

# early branches
# A branch of the tree, below a gate or a buffer, that ends a delay buffer or more ahead of the
# latest flop and starts more than half the skew budget ahead of it takes a delay buffer at its
# input, one per pass and only where no cell above it takes one.
set pad_delay 30
for {set pass 0} {$pass < 6} {incr pass} {
  set span {}
  set above {}
  set latest 0
  sta::worst_slack_cmd max
  foreach pin [flop_clock_pins clk] {
    set arrival [clock_arrival $pin slow clk 0]
    set latest [expr {max($latest, $arrival)}]
    set path [cells_above [sta::sta_to_db_pin $pin]]
    foreach cell $path {
      if {[dict exists $span $cell]} {
        lassign [dict get $span $cell] low high
        dict set span $cell [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set span $cell [list $arrival $arrival]
        dict set above $cell [lrange $path [lsearch -exact $path $cell]+1 end]
      }
    }
  }
  set early {}
  dict for {cell range} $span {
    lassign $range low high
    if {$high + $pad_delay <= $latest && $low < $latest - $::env(CLOCK_SKEW_PS) / 2} {
      lappend early $cell
    }
  }
  set padded 0
  foreach cell $early {
    set nested 0
    foreach upper [dict get $above $cell] {
      if {$upper in $early} {
        set nested 1
      }
    }
    if {$nested} {
      continue
    }
    lassign [$cell getLocation] x y
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins [sta::find_pin [$cell getName]/$input] \
      -buffer_name branch_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr padded
  }
  puts [format "early branches, pass %d: latest flop %.1f ps, %d branches padded" $pass $latest $padded]
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}
report_clock_tree slow

# SRAM lead
# Each SRAM clock pin arrives 20 to 40 ps at SS ahead of the flops that drive its inputs. Its gate
# first moves up the tree one buffer at a time until the lead is 20 ps or more, then takes delay
# buffers while the lead is over 40 ps. No gate moves above the buffers of its own branch, nor
# onto a net driven from further than the longest clock wire allowed.
set lead_min 20
set lead_max 40

proc sram_lead {macro launching} {
  set pins [lmap flop $launching {sta::find_pin [$flop getName]/CLK}]
  return [expr {[lindex [arrival_range $pins slow] 1] - [clock_arrival [sta::find_pin [$macro getName]/clk] slow]}]
}

proc tune_sram_leads {phase references lead_min lead_max} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    dict for {macro launching} $references {
      set lead [sram_lead $macro $launching]
      set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
      set gate_clock [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      if {$phase eq "raise" && $lead < $lead_min} {
        set driver [[$gate_clock getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[$parent getFirstOutput] eq "NULL"} {
          continue
        }
        lassign [[[$parent getFirstOutput] getInst] getLocation] parent_x parent_y
        if {abs($parent_x - $x) + abs($parent_y - $y) > $::env(CLOCK_WIRE_MAX_UM) * $dbu} {
          continue
        }
        $gate_clock disconnect
        $gate_clock connect $parent
        incr changed
      } elseif {$phase eq "delay" && $lead > $lead_max} {
        insert_buffer -buffer_cell $::env(SRAM_DELAY_BUFFER) -load_pins [sta::find_pin [$gate getName]/CLK] \
          -buffer_name sram_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
}

tune_sram_leads raise $references $lead_min $lead_max

tune_sram_leads delay $references $lead_min $lead_max
dict for {macro launching} $references {
  set lead [sram_lead $macro $launching]
  puts [format "SRAM lead %s: %.1f ps at slow" [$macro getName] $lead]
  if {$lead < $lead_min - 5 || $lead > $lead_max + 5} {
    puts "\[WARNING\] SRAM lead of [$macro getName] is outside $lead_min to $lead_max ps"
  }
}

# trunk padding
# The latest sink is brought up to the insertion delay by buffers between the clk pin and the
# tree, each added only while the gap is larger than the last one's delay.
set insertion_target $::env(CLOCK_INSERTION_PS)
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set pad_x [expr {double([$port_box xCenter]) / $dbu}]
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]
set latest [expr {max([lindex [arrival_range [flop_clock_pins clk] slow] 2], [lindex [arrival_range [sram_clock_pins] slow] 2])}]
set pad_step 10.0
set pads 0
while {$insertion_target - $latest > $pad_step && $pads < 20} {
  insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [sta::find_net [[$clock_port getNet] getName]] \
    -buffer_name clock_pad -location [list $pad_x $pad_y]
  incr pads
  estimate_parasitics -placement
  set before $latest
  set latest [expr {max([lindex [arrival_range [flop_clock_pins clk] slow] 2], [lindex [arrival_range [sram_clock_pins] slow] 2])}]
  set pad_step [expr {$latest - $before}]
}
puts [format "trunk padding: %d buffers, latest sink %.1f ps at slow, target %s ps" $pads $latest $insertion_target]
report_clock_tree slow

# port budgets from the built tree, then setup and hold repair at both corners
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

estimate_parasitics -placement
report_clock_tree slow
report_clock_tree fast
report_tns
report_wns
report_worst_slack -min
