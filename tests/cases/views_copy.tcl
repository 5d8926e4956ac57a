# a copy of the views for a bad input of scripts/read_views.tcl, with every view but the abstract
# linked, not copied; returns the abstract's lines for the caller to edit
proc link_views {views copy} {
  file mkdir $copy
  foreach path [glob -directory $views *] {
    set name [file tail $path]
    if {$name eq "dpd_est.lef" || [file isdirectory $path]} continue
    file delete [file join $copy $name]
    file link -symbolic [file join $copy $name] [file normalize $path]
  }
  set source [open [file join $views dpd_est.lef]]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

proc write_abstract {copy lines} {
  set target [open [file join $copy dpd_est.lef] w]
  puts -nonewline $target [join $lines \n]
  close $target
}
