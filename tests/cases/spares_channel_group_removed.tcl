# bad input for scripts/spare_report.tcl: the spare group in the channel of reference banks 4 and 5
# is deleted with its tie nets
set block [ord::get_db_block]
set even [[$block findInst {gen_ref_bank\[2\].u_ref_bank.u_sram_even.u_macro}] getBBox]
set odd [[$block findInst {gen_ref_bank\[2\].u_ref_bank.u_sram_odd.u_macro}] getBBox]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > [$even xMax] && $x < [$odd xMin] && $y > max([$even yMin], [$odd yMin]) && $y < min([$even yMax], [$odd yMax])} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    dict set groups $group 1
  }
}
if {![dict size $groups]} {
  error "no spare group in the channel of reference banks 4 and 5"
}
foreach group [dict keys $groups] {
  foreach level {one zero} {
    [$block findNet spare_${group}_$level] setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && [dict exists $groups $group]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach group [dict keys $groups] {
  foreach level {one zero} {
    odb::dbNet_destroy [$block findNet spare_${group}_$level]
  }
}
puts "channel of reference banks 4 and 5: group [join [dict keys $groups] { and }] removed, $removed cells"
