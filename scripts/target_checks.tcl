# hold buffers, SLVT share and core utilization, from the databases
foreach name {TARGET_ODB TARGET_FLOORPLAN_ODB TARGET_LOGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "target checks: $name is not set or does not exist"
    puts "TARGET CHECKS FAIL"
    exit 1
  }
}
proc limit {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set failed 0
proc verdict {pass line} {
  puts "$line [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    set ::failed 1
  }
}

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# areas of one database, in square database units
proc areas {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set figures {cells 0 cell_area 0.0 macro_area 0.0 spares 0 spare_area 0.0 hold 0 hold_area 0.0 hold_other 0 slvt 0 slvt_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + [area $master]}]
      continue
    }
    # fill, tap and decap cells count in no figure
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      continue
    }
    # spare cells are counted apart from the logic
    if {[string match spare_* [$inst getName]]} {
      dict incr figures spares
      dict set figures spare_area [expr {[dict get $figures spare_area] + [area $master]}]
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + [area $master]}]
    # repair_timing names each hold buffer that it inserts hold followed by a number
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + [area $master]}]
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        dict incr figures hold_other
      }
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
      dict set figures slvt_area [expr {[dict get $figures slvt_area] + [area $master]}]
    }
  }
  dict set figures core_area [[$block getCoreArea] area]
  dict set figures dbu [$block getDbUnitsPerMicron]
  odb::dbDatabase_destroy $db
  return $figures
}
set final [areas $::env(TARGET_ODB)]
set floorplan [areas $::env(TARGET_FLOORPLAN_ODB)]
set um2 [expr {double([dict get $final dbu]) ** 2}]
puts "target checks: [dict get $final cells] standard cells, [format %.1f [expr {[dict get $final cell_area] / $um2}]] um2, in $::env(TARGET_ODB)"
puts [format "spare cells: %d (%.1f um2), left out of the standard cells above and of the hold and SLVT shares, counted in utilization" \
  [dict get $final spares] [expr {[dict get $final spare_area] / $um2}]]

# hold buffers
# The resizer's RSZ-0032 count can fall short of what it inserts (R14's ECO logged 75 and added
# 121), so the logs only tell whether hold repair ran. Every cell named as a hold buffer must be one.
set logged 0
set logs [glob -nocomplain -directory $::env(TARGET_LOGS) *.log]
foreach log $logs {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $stream
}
set hold_pct [expr {100.0 * [dict get $final hold_area] / [dict get $final cell_area]}]
set hold_max [limit HOLD_AREA_MAX_PCT 10]
puts "hold buffers: [dict get $final hold] in the database, $logged inserted by the flow's logs"
set named [expr {[llength $logs] > 0 && ([dict get $final hold] > 0) == ($logged > 0) && [dict get $final hold_other] == 0}]
if {!$named} {
  puts "hold buffers: the database's hold* cells do not match the flow's logs in $::env(TARGET_LOGS), or [dict get $final hold_other] of them are no buffer"
}
verdict [expr {$named && $hold_pct < $hold_max}] [format "hold buffer area %.2f%% of standard-cell area (%.1f um2), limit under %s%%" \
  $hold_pct [expr {[dict get $final hold_area] / $um2}] $hold_max]

# threshold mix
set slvt_pct [expr {100.0 * [dict get $final slvt] / [dict get $final cells]}]
set slvt_area_pct [expr {100.0 * [dict get $final slvt_area] / [dict get $final cell_area]}]
set slvt_max [limit SLVT_MAX_PCT 28]
verdict [expr {$slvt_pct <= $slvt_max}] [format "SLVT cells %d of %d, %.2f%% by count (%.2f%% by area), limit %s%% by count" \
  [dict get $final slvt] [dict get $final cells] $slvt_pct $slvt_area_pct $slvt_max]

# utilization of the core by standard cells, spares and macros
proc utilization {figures} {
  return [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures spare_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
}
set planned [limit UTILIZATION_PCT 52]
set tolerance [limit UTILIZATION_TOLERANCE 1]
puts [format "utilization: %.2f%% in the final database, spare cells included" [utilization $final]]
verdict [expr {abs([utilization $floorplan] - $planned) <= $tolerance}] [format "utilization at floorplan %.2f%%, planned %s%% within %s point" \
  [utilization $floorplan] $planned $tolerance]

if {$failed} {
  puts "TARGET CHECKS FAIL"
  exit 1
}
puts "TARGET CHECKS PASS"
