# SRAM rows by query on master and instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set reference_banks {}
set observation_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^gen_ref_bank\[(\d+)\]\.u_ref_bank\.u_sram_(even|odd)\.u_macro$} $name -> slice side]} {
    dict set reference_banks [expr {2 * $slice + ($side eq "odd")}] $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_obs_bank\.gen_sram\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]} {
    dict set observation_banks $bank $inst
  }
}
if {[dict size $reference_banks] != 16 || [dict size $observation_banks] != 4} {
  error "found [dict size $reference_banks] reference and [dict size $observation_banks] observation banks, expected 16 and 4"
}

set reference_width [expr {double([[[dict get $reference_banks 0] getMaster] getWidth]) / $dbu}]
set observation_width [expr {double([[[dict get $observation_banks 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[dict get $reference_banks 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $reference_width + $::env(CHANNEL_WIDTH)}]

# Each facing pair is even bank west, odd bank east, pin edges facing the channel. Orientations put
# clk, address and control at the channel's mouth on the centre band: the south row keeps them at
# the top (MY, R0), the north row at the bottom (R180, MX).

# south row: banks 0 to 7 from the west edge
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$core_left + ($bank / 2) * $pair_width + ($bank % 2) * ($reference_width + $::env(CHANNEL_WIDTH))}]
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [[dict get $reference_banks $bank] getName] -location [list $x $core_bottom] -orientation $orientation
}

# north row: banks 8 to 11 from the west edge, 12 to 15 against the east edge
for {set bank 8} {$bank < 16} {incr bank} {
  set pair [expr {($bank - 8) / 2}]
  if {$pair < 2} {
    set pair_left [expr {$core_left + $pair * $pair_width}]
  } else {
    set pair_left [expr {$core_right - (4 - $pair) * $pair_width}]
  }
  set x [expr {$pair_left + ($bank % 2) * ($reference_width + $::env(CHANNEL_WIDTH))}]
  set orientation [expr {$bank % 2 ? "MX" : "R180"}]
  place_macro -macro_name [[dict get $reference_banks $bank] getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation $orientation
}

# observation banks: two-high stacks against the east edge, banks 0 and 2 west (MY), 1 and 3 east (R0)
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_right - $observation_width - ($bank % 2 ? 0 : $observation_width + $::env(CHANNEL_WIDTH))}]
  set y [expr {$core_bottom + ($bank / 2) * ($macro_height + $::env(OBSERVATION_STACK_GAP))}]
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [[dict get $observation_banks $bank] getName] -location [list $x $y] -orientation $orientation
}

# place_macro snaps each origin to put the M4 pins on tracks, and the rows must still be flush
set stack_base [expr {[$core yMin] + round(($macro_height + $::env(OBSERVATION_STACK_GAP)) * $dbu)}]
foreach inst [concat [dict values $reference_banks] [dict values $observation_banks]] {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax] && [$box yMin] != $stack_base} {
    error "[$inst getName] at y [expr {double([$box yMin]) / $dbu}] is not flush with its row"
  }
}
