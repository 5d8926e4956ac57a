# bad input for scripts/read_views.tcl: a copy of the views whose abstract has ref_data[40] moved
# two pin pitches (1.536 um) north, past ref_data[39] and ref_data[38]
# tclsh tests/cases/views_west_pin_moved.tcl VIEWS COPY; every other view is linked, not copied
lassign $argv views copy
source [file join [file dirname [info script]] views_copy.tcl]
set lines [link_views $views $copy]

set pin ""
set moved 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {$pin eq {ref_data[40]} && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $lead $x1 [expr {$y1 + 1.536}] $x2 [expr {$y2 + 1.536}] $tail]
    incr moved
  }
  lappend edited $line
}
if {$moved != 1} {
  puts "ref_data\[40\] has $moved shapes in [file join $views dpd_est.lef], expected one"
  exit 1
}
write_abstract $copy $edited
puts "[file join $copy dpd_est.lef]: ref_data\[40\] moved 1.536 um north"
