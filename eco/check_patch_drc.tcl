read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set patch_nets {}
set file [open $::env(PATCH_NETS)]
foreach line [split [string trim [read $file]] \n] {
  dict set patch_nets [lindex $line 0] 1
}
close $file

# region of the check: the pins of the patch's nets, 3 um around
if {[info exists ::env(CHECK_BOX)] && $::env(CHECK_BOX) ne ""} {
  set box $::env(CHECK_BOX)
} else {
  set box {}
  dict for {name -} $patch_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set area [[$iterm getInst] getBBox]
      if {![llength $box]} {
        set box [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
      }
      set box [list [expr {min([lindex $box 0], [$area xMin])}] [expr {min([lindex $box 1], [$area yMin])}] \
        [expr {max([lindex $box 2], [$area xMax])}] [expr {max([lindex $box 3], [$area yMax])}]]
    }
  }
  set margin [expr {3 * $dbu}]
  set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
}
puts "drc check: box [join $box { }]"

# the router's own rule check over the region, or the markers of an earlier check of this database
set markers {}
if {[info exists ::env(CHECK_BASE_MARKERS)] && $::env(CHECK_BASE_MARKERS) ne ""} {
  set file [open $::env(CHECK_MARKERS)]
  set markers [lmap line [split [string trim [read $file]] \n] {split $line |}]
  close $file
} else {
  drt::check_drc -box $box -output_file $::env(CHECK_REPORT) -marker_name patch
  set report [open $::env(CHECK_REPORT)]
  foreach {- type sources area layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} [read $report]] {
    set nets [lsort [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]]
    lappend markers [list $type $layer $nets $area]
  }
  close $report
  set out [open $::env(CHECK_MARKERS) w]
  foreach marker $markers {
    puts $out [join $marker |]
  }
  close $out
}
puts "drc check: [llength $markers] markers in the box"

# against the base: a marker that the base has in the same place is not the patch's
if {![info exists ::env(CHECK_BASE_MARKERS)] || $::env(CHECK_BASE_MARKERS) eq ""} {
  exit 0
}
set file [open $::env(CHECK_BASE_MARKERS)]
set base [split [string trim [read $file]] \n]
close $file
set keepouts {}
set stray 0
foreach marker $markers {
  if {[join $marker |] in $base} {
    continue
  }
  lassign $marker type layer nets area
  set on_patch [llength [lmap net $nets {expr {[dict exists $patch_nets $net] ? $net : [continue]}}]]
  puts "drc check: new marker $type on $layer, [join $nets { and }], $area[expr {$on_patch ? {} : {, on held nets alone}}]"
  if {!$on_patch} {
    incr stray
    continue
  }
  # A keep-out of the layer's spacing around the marker holds the patch's wires off that spot.
  regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $area -> left bottom right top
  set spacing [[$tech findLayer $layer] getSpacing]
  lappend keepouts [list $layer [expr {round($left * $dbu) - $spacing}] [expr {round($bottom * $dbu) - $spacing}] \
    [expr {round($right * $dbu) + $spacing}] [expr {round($top * $dbu) + $spacing}]]
}
if {$stray} {
  puts "drc check: $stray new markers between held nets alone"
  exit 1
}
if {[llength $keepouts]} {
  set file [open $::env(PATCH_KEEPOUTS) a]
  foreach keepout $keepouts {
    puts $file [join $keepout " "]
  }
  close $file
  puts "drc check: [llength $keepouts] keep-outs for the patch's wires"
  exit 2
}
puts "drc check: no new marker"
