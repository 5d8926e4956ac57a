# picture of the patched region: the patch's nets highlighted over the held wiring
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# region around the cells on the patch's new nets, with a margin
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set margin [expr {3 * $dbu}]
set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
  expr {double($value) / $dbu}
}]

set ::image_area $area
set ::image_nets [lmap line [split [string trim [read [open $::env(IMAGE_NETS)]]] \n] {lindex $line 0}]
gui::show "source [file dirname [info script]]/patch_image_view.tcl" false
