# slew at every pin of the clk and pclk trees, at one corner in one mode
foreach name {SLEW_CORNER SLEW_MODE SLEW_ODB SLEW_SPEF SLEW_PINS SLEW_SECTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
if {$corner ni {SS TT FF}} {
  error "SLEW_CORNER is $corner, not SS, TT or FF"
}
if {$mode ni {func shift}} {
  error "SLEW_MODE is $mode, not func or shift"
}
foreach name {SLEW_ODB SLEW_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}

# Liberty of the corner
# The same files as the platform's WC, TC and BC NLDM lists for RVT, LVT and SLVT. The SRAMs have
# a typical view only, which every corner reads.
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the Liberty time unit is [sta::unit_scale time] s, not 1 ps"
}

read_db $::env(SLEW_ODB)
if {[info exists ::env(SLEW_EDIT)] && $::env(SLEW_EDIT) ne ""} {
  source $::env(SLEW_EDIT)
}
read_spef $::env(SLEW_SPEF)

# constraints of the mode, with the built tree's clocks propagated
set clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# clock trees, from each clock port through buffers, inverters, clock gates and any logic whose
# output still carries the clock, down to the register and SRAM clock pins
set tree {}
set sinks {}
set sink_count {clk 0 pclk 0}
set pending {}
set visited {}
foreach clock {clk pclk} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  dict set tree $clock [list [get_ports $clock] port $clock port [get_full_name $net]]
  lappend pending [list $net $clock]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    set master [get_property $inst ref_name]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[get_property $inst is_clock_gate] && [get_property $load lib_pin_name] eq "CLK"} {
      set kind gate
    } elseif {[get_property $inst is_buffer]} {
      set kind buffer
    } elseif {[get_property $inst is_inverter]} {
      set kind inverter
    } elseif {[get_property $load is_register_clock]} {
      set kind [expr {[string match fakeram* $master] ? "sram" : "flop"}]
      dict set sinks [get_full_name $load] $clock
      dict incr sink_count $clock
      set outputs {}
    } elseif {[lsearch -exact [lmap output $outputs {sta::is_clock $output}] 1] >= 0} {
      set kind logic
    } else {
      set kind other
      fail "the $clock tree reaches [get_full_name $load] ($master), which is no buffer, gate, logic or clock pin"
      set outputs {}
    }
    dict set tree [get_full_name $load] [list $load $kind $clock $master [get_full_name $net]]
    foreach output $outputs {
      # The outputs of the tree's dummy loads and of unused leaf buffers have no net, which the
      # network returns as NULL.
      set next [$output net]
      if {$next eq "NULL"} {
        dict set tree [get_full_name $output] [list $output $kind $clock $master -]
      } else {
        dict set tree [get_full_name $output] [list $output $kind $clock $master [get_full_name $next]]
        lappend pending [list $next $clock]
      }
    }
  }
}

dict for {clock count} $sink_count {
  if {!$count} {
    fail "the walk from $clock found no register or SRAM clock pin"
  }
}

# every register on the walk
set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] register clock pins are on neither tree, first [lrange $unreached 0 4]"
}

# a clock at every sink
set unclocked {}
dict for {pin clock} $sinks {
  if {$clock ni [lmap found [get_property [get_pins $pin] clocks] {get_name $found}]} {
    lappend unclocked $pin
  }
}
if {[llength $unclocked]} {
  fail "timing finds no clock at [llength $unclocked] sinks, first [lrange $unclocked 0 4]"
}

# every pin that timing counts in a clock network was walked
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $tree [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  fail "[llength $missed] clock network pins are off the walk, first [lrange $missed 0 4]"
}

# parasitics on every tree net that has loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
foreach line [split [sta::redirect_string_end] \n] {
  set driver [string trim $line]
  if {[string match " *" $line] && [dict exists $tree $driver]} {
    set net [lindex [dict get $tree $driver] 4]
    if {$net ne "-" && [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]} {
      fail "no parasitics on the clock net $net"
    }
  }
}

# slew at every pin, the worse of rise and fall
set limit 60
if {[info exists ::env(SLEW_LIMIT_PS)]} {
  set limit $::env(SLEW_LIMIT_PS)
}
set pin_list [open $::env(SLEW_PINS) w]
set kinds {}
foreach kind {port buffer inverter gate logic flop sram other} {
  dict set kinds $kind {0 0 0}
}
set over {}
set worst {"" 0}
set net_slew {}
set net_driver {}
dict for {name entry} $tree {
  lassign $entry object kind clock master net
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  set slew [expr {max($rise, $fall)}]
  if {$slew <= 0} {
    fail "no slew at $name"
  }
  puts $pin_list [format "%s %s %s %s %s %.1f %.1f" [list $name] $kind $clock $master [list $net] $rise $fall]
  lassign [dict get $kinds $kind] count high count_over
  dict set kinds $kind [list [incr count] [expr {max($high, $slew)}] [expr {$count_over + ($slew > $limit)}]]
  if {$slew > $limit} {
    lappend over [list $name $kind $master $net $rise $fall $slew]
  }
  if {$slew > [lindex $worst 1]} {
    set worst [list $name $slew $kind $master $net]
  }
  if {$net ne "-"} {
    dict set net_slew $net [expr {[dict exists $net_slew $net] ? max([dict get $net_slew $net], $slew) : $slew}]
    if {$kind eq "port"} {
      dict set net_driver $net [list $name port]
    } elseif {[get_property $object direction] eq "output"} {
      dict set net_driver $net [list [get_full_name [get_cells -of_objects $object]] $master]
    }
  }
}
close $pin_list

# report section
lassign $worst worst_pin worst_slew worst_kind worst_master worst_net
set summary [format "clock tree slew %s %s: %d pins on clk and pclk, worst %.1f ps at %s (%s %s, net %s), %d over %s ps" \
  $corner $mode [dict size $tree] $worst_slew $worst_pin $worst_kind $worst_master $worst_net [llength $over] $limit]
set section [open $::env(SLEW_SECTION) w]
puts $section "$corner, $mode"
puts $section ""
puts $section [format "%-10s %8s %10s %8s" Kind Pins "Worst ps" Over]
dict for {kind figures} $kinds {
  if {[lindex $figures 0]} {
    puts $section [format "%-10s %8d %10.1f %8d" $kind {*}$figures]
  }
}
puts $section ""
if {[llength $over]} {
  puts $section "Pins over $limit ps, worst first:"
  puts $section [format "%-60s %-9s %-26s %-36s %7s %7s" Pin Kind Cell Net Rise Fall]
  foreach entry [lsort -real -decreasing -index 6 $over] {
    puts $section [format "%-60s %-9s %-26s %-36s %7.1f %7.1f" {*}[lrange $entry 0 5]]
  }
  puts $section ""
}

# drivers of the clock nets at SS in func, with the next size that the ECO could still choose
if {$corner eq "SS" && $mode eq "func"} {
  set settings {}
  set stream [open flow/backend.mk]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(ECO_CLOCK_\w+_SIZES)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
  foreach name {ECO_CLOCK_BUFFER_SIZES ECO_CLOCK_GATE_SIZES} {
    if {[info exists ::env($name)]} {
      dict set settings $name $::env($name)
    }
    if {![dict exists $settings $name]} {
      error "flow/backend.mk does not set $name"
    }
  }
  set at_largest 0
  puts $section "Clock nets at SS in func, worst slew first. A larger size is the next one of the ECO's list in the driver's own threshold."
  puts $section ""
  puts $section [format "%-40s %-40s %-24s %-24s %8s" Net Driver Cell "Larger size" "Worst ps"]
  foreach net [lsort -real -decreasing -index 1 [lmap net [dict keys $net_slew] {list $net [dict get $net_slew $net]}]] {
    lassign $net net slew
    if {![dict exists $net_driver $net]} {
      fail "no driver found on the clock net $net"
      continue
    }
    lassign [dict get $net_driver $net] driver cell
    set larger -
    if {[regexp {^((BUF|ICG)\w*?)(_ASAP7_\w+)$} $cell -> size family flavour]} {
      set sizes [dict get $settings [expr {$family eq "ICG" ? "ECO_CLOCK_GATE_SIZES" : "ECO_CLOCK_BUFFER_SIZES"}]]
      set index [lsearch -exact $sizes $size]
      set larger none
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        set next [lindex $sizes [expr {$index + 1}]]$flavour
        if {[llength [get_lib_cells -quiet */$next]]} {
          set larger $next
        }
      }
      if {$larger eq "none"} {
        incr at_largest
      }
    }
    puts $section [format "%-40s %-40s %-24s %-24s %8.1f" $net $driver $cell $larger $slew]
  }
  puts $section ""
  set driver_summary "clock tree slew $corner $mode: [dict size $net_slew] clock nets, $at_largest driven at the largest size of their list"
}

foreach message $failures {
  puts $section "Failed: $message"
}
close $section

puts $summary
if {[info exists driver_summary]} {
  puts $driver_summary
}
foreach message $failures {
  puts "clock tree slew $corner $mode: $message"
}
if {[llength $over] || [llength $failures]} {
  puts "CLOCK TREE SLEW $corner $mode FAIL"
  exit 1
}
puts "CLOCK TREE SLEW $corner $mode PASS"
