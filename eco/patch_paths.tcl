foreach name {PATHS_ODB PATHS_SPEF PATHS_CORNER PATHS_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "patch paths: $name is not set"
    puts "PATCH PATHS FAIL"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set margin [expr {[info exists ::env(PATHS_MARGIN_PS)] ? $::env(PATHS_MARGIN_PS) : 0}]

# one corner of the changed database, with sign-off's parasitics and the mode's constraints
set database $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
set clock_tree_built 1
source scripts/load_corner.tcl

# the patch's nets and its register
set block [ord::get_db_block]
set nets [lsort [lmap net [$block getNets] {expr {[string match eco1_* [$net getName]] ? [$net getName] : [continue]}}]]
if {![llength $nets]} {
  puts "patch paths: no net of the patch (eco1_*) in $::env(PATHS_ODB)"
  puts "PATCH PATHS FAIL"
  exit 1
}
set register ""
foreach iterm [[$block findNet eco1_irq_capture_n] getITerms] {
  if {[$iterm isOutputSignal]} {
    set register [[$iterm getInst] getName]
  }
}

# worst setup and hold slack of the paths through each net, and into the register's data and scan pins
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set failed 0
set worst_slack {setup {} hold {}}
set rows {}
foreach name $nets {
  lappend rows [list "through $name" [list -through [get_nets $name]]]
}
foreach pin {D SI} {
  lappend rows [list "to $register/$pin" [list -to [get_pins $register/$pin]]]
}
foreach row $rows {
  lassign $row label arguments
  set line [format "patch paths %s %s: %-40s" $corner $mode $label]
  foreach {check delay} {setup max hold min} {
    set result [worst $delay {*}$arguments]
    if {$result eq ""} {
      append line [format "  %s none" $check]
      continue
    }
    lassign $result slack from to
    append line [format "  %s %8.1f ps (%s to %s)" $check $slack $from $to]
    if {[dict get $worst_slack $check] eq "" || $slack < [dict get $worst_slack $check]} {
      dict set worst_slack $check $slack
    }
    if {$slack < $margin} {
      set failed 1
    }
  }
  puts $line
}
puts [format "patch paths %s %s: worst setup %.1f ps, worst hold %.1f ps, margin %s ps" $corner $mode \
  [dict get $worst_slack setup] [dict get $worst_slack hold] $margin]
puts "PATCH PATHS $corner $mode [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
