# standard-cell power of one activity window at SS
foreach name {POWER_ODB POWER_SPEF POWER_VCD POWER_RESULT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

set corner SS
set database $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
source scripts/load_corner.tcl

read_vcd -scope power_windows/bench/dut $::env(POWER_VCD)

# share of pins with simulated activity
set annotation [file rootname $::env(POWER_RESULT)].annotation
report_activity_annotation > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  error "cannot read $annotation"
}

# Macros are left out, since their power is the separate 1.2 and 0.7 mW per active macro.
set groups [file rootname $::env(POWER_RESULT)].groups
report_power -digits 6 > $groups
set stream [open $groups]
set text [read $stream]
close $stream
set cells 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group row in $groups"
  }
  set cells [expr {$cells + $total}]
  dict set result $group $total
}
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
  error "no Macro row in $groups"
}

# spare cells, counted in the groups above
# Their inputs are tied, so they draw leakage and, on the spare flops whose branch runs, clock-pin power.
set spares 0
set spare_power 0.0
set spare_leakage 0.0
foreach inst [get_cells -quiet spare_*] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  incr spares
  set spare_power [expr {$spare_power + $total}]
  set spare_leakage [expr {$spare_leakage + $leakage}]
}

set stream [open $::env(POWER_RESULT) w]
foreach {name value} [list cells $cells macro $macro annotated $annotated unannotated $unannotated {*}$result \
    spares $spares spare_power $spare_power spare_leakage $spare_leakage parasitics $parasitics] {
  puts $stream "$name $value"
}
close $stream
puts [format "standard-cell power %.3f mW (macros %.3f mW apart), %d pins annotated, %d not, parasitics: %s" \
  [expr {$cells * 1e3}] [expr {$macro * 1e3}] $annotated $unannotated $parasitics]
