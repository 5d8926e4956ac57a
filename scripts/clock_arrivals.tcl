# clock arrival at every sink of clk and pclk, at one corner
foreach name {CLOCK_CORNER CLOCK_ODB CLOCK_SPEF CLOCK_ARRIVALS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  error "CLOCK_CORNER is $corner, not SS, TT or FF"
}

set database $::env(CLOCK_ODB)
set spef $::env(CLOCK_SPEF)
source scripts/load_corner.tcl

# clock networks, from each clock port through buffers, inverters and clock gates
# Each sink carries the gates above it, root first.
set sinks {}
set gates {}
set others {}
set pending {}
foreach clock {clk pclk} {
  lappend pending [list [get_nets $clock] $clock {}]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net clock chain
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[get_property $inst is_clock_gate] && [get_property $load lib_pin_name] eq "CLK"} {
      dict set gates $name [list $clock $chain $load]
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $clock [concat $chain [list $name]]]
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $clock $chain]
    } elseif {[string match fakeram* $master]} {
      dict set sinks [get_full_name $load] [list $clock sram $name $chain $load]
    } elseif {[get_property $load is_register_clock]} {
      dict set sinks [get_full_name $load] [list $clock flop $name $chain $load]
    } else {
      lappend others [get_full_name $load]
    }
  }
}

# the late rising arrival, counted from the clock's port
proc arrival {pin port} {
  set port_pin [sta::get_port_pin_error port [get_ports $port]]
  return [expr {[get_property $pin arrival_max_rise] - [get_property $port_pin arrival_max_rise]}]
}

# registers on port paths, by interface
# Scan ports are timed in shift mode only and each reset reaches one synchronizer, so neither
# has a group.
set port_groups {
  reference   {ref_valid ref_data[*]}              {}
  coefficient {coef_ready}                         {coef_valid coef_data[*]}
  observation {obs_valid obs_data[*]}              {}
  apb         {psel penable pwrite paddr[*] pwdata[*]} {prdata[*] pready pslverr irq}
}
set clock_pins {}
dict for {pin sink} $sinks {
  dict set clock_pins [lindex $sink 2] $pin
}
set port_registers {}
foreach {group inputs outputs} $port_groups {
  set registers {}
  foreach pin [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[dict exists $clock_pins [get_full_name $inst]]} {
      dict set registers [dict get $clock_pins [get_full_name $inst]] 1
    }
  }
  if {$outputs ne ""} {
    foreach pin [get_fanin -to [get_ports $outputs] -flat -startpoints_only -trace_arcs enabled] {
      if {[dict exists $sinks [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] 1
      }
    }
  }
  dict set port_registers $group [dict keys $registers]
}

# the list, one Tcl list a line
set stream [open $::env(CLOCK_ARRIVALS) w]
puts $stream [list corner $corner $database $parasitics]
dict for {name sink} $sinks {
  lassign $sink clock kind inst chain pin
  puts $stream [list sink $name $clock $kind [arrival $pin $clock] $chain]
}
dict for {name gate} $gates {
  lassign $gate clock chain pin
  puts $stream [list gate $name $clock [arrival $pin $clock] $chain]
}
dict for {group pins} $port_registers {
  puts $stream [list port $group $pins]
}
foreach pin $others {
  puts $stream [list other $pin]
}
close $stream
puts "clock arrivals at $corner: [dict size $sinks] sinks, [dict size $gates] gates, parasitics $parasitics"
