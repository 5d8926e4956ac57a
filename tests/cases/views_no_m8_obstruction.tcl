# bad input for scripts/read_views.tcl: a copy of the views whose abstract has no obstruction on M8,
# as the abstract of release 1.0 had
# tclsh tests/cases/views_no_m8_obstruction.tcl VIEWS COPY; every other view is linked, not copied
lassign $argv views copy
source [file join [file dirname [info script]] views_copy.tcl]
set lines [link_views $views $copy]

set section ""
set layer ""
set removed 0
set edited {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {
      set section obstruction
    }
    END {
      set section ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
  }
  if {$section eq "obstruction" && $layer eq "M8" && [lindex $words 0] in {LAYER RECT}} {
    incr removed
    continue
  }
  lappend edited $line
}
if {$removed < 2} {
  puts "[file join $views dpd_est.lef] has no M8 obstruction to remove"
  exit 1
}
write_abstract $copy $edited
puts "[file join $copy dpd_est.lef]: M8 obstruction removed ([expr {$removed - 1}] shapes)"
