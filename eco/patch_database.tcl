source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATCH_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set pins_before {}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc where {inst} {
  lassign [place_of $inst] x y
  return "([um $x], [um $y]) um"
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc port_net {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

# registers by their RTL names
proc register {pattern} {
  set found [lmap inst [$::block getInsts] {
    expr {[sequential $inst] && [string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "register $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

# the flop behind an output port, through its output buffer and inverter
proc port_register {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register found behind port $port"
}

# logic evaluation
# Every net in the register file's cones gets a word of random values, one bit per vector, from
# the Liberty function of its driver. Ports and register outputs are the leaves. The address bits
# above the register range are mostly 0, so that every register word is decoded often.
set vectors 4096
set mask [expr {(1 << $vectors) - 1}]
expr {srand(1202)}
proc random_word {probability} {
  set word 0
  for {set bit 0} {$bit < $::vectors} {incr bit} {
    if {rand() < $probability} {
      set word [expr {$word | (1 << $bit)}]
    }
  }
  return $word
}
proc leaf_probability {port} {
  if {[regexp {^paddr\[([0-9]+)\]$} $port -> bit] && $bit >= 5} {
    return 0.1
  }
  if {$port in {psel penable}} {
    return 0.8
  }
  return 0.5
}
proc output_function {master pin} {
  set key "[$master getName]/$pin"
  if {[info exists ::liberty_functions($key)]} {
    return $::liberty_functions($key)
  }
  set text [[[sta::find_liberty_cell [$master getName]] find_liberty_port $pin] function]
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $text] {
    switch -regexp -- $token {
      {^!$} { append expression "~" }
      {^\*$} { append expression "&" }
      {^\+$} { append expression "|" }
      {^[()^]$} { append expression $token }
      {^[A-Za-z_]} { append expression "\$in($token)" }
      default { error "function of $key: cannot read '$token' in '$text'" }
    }
  }
  if {$expression eq ""} {
    error "no function for $key"
  }
  set ::liberty_functions($key) $expression
  return $expression
}
proc net_value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set ::value($name) [random_word [leaf_probability [$bterm getName]]]
      return $::value($name)
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net $name has no driver"
  }
  set inst [$driver getInst]
  if {[sequential $inst]} {
    set ::value($name) [random_word 0.5]
    return $::value($name)
  }
  set expression [output_function [$inst getMaster] [[$driver getMTerm] getName]]
  array set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  set ::value($name) [expr "($expression) & \$::mask"]
  lappend ::candidates $net
  return $::value($name)
}
proc port {name} {
  return [net_value [[$::block findBTerm $name] getNet]]
}

# cones of the register file: its flops' D pins, the irq flop's and the APB outputs
set irq_register [port_register irq]
set captured_register [register u_apb_regs.captured*]
set reset_register [register u_apb_regs.u_sync_reset.q*]
set candidates {}
foreach inst [$block getInsts] {
  if {[sequential $inst] && ([string match u_apb_regs.* [$inst getName]] || $inst eq $irq_register)} {
    net_value [[$inst findITerm D] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(prdata|pready|pslverr|irq)} [$bterm getName]]} {
    net_value [$bterm getNet]
  }
}
set reset_net [[$reset_register findITerm QN] getNet]
lappend candidates $reset_net
puts "patch: [llength $candidates] nets of the register file evaluated over $vectors vectors"

# functions of the nets that the patch reads
# A register holds its RTL value and drives the complement on QN, so the synchronized APB reset,
# low while in reset, leaves reg_reset on the QN of the synchronizer's last stage.
set reg_reset [net_value $reset_net]
set psel [port psel]
set penable [port penable]
set pwrite [port pwrite]
for {set bit 2} {$bit < 12} {incr bit} {
  set address($bit) [port paddr\[$bit\]]
}
set upper_zero [expr {~($address(11) | $address(10) | $address(9) | $address(8) | $address(7) | $address(6)) & $mask}]
set access [expr {$psel & $penable & ~$reg_reset & $mask}]
set functions [dict create \
  access       [list $access "psel & penable & ~reg_reset"] \
  write        [list [expr {$access & $pwrite}] "psel & penable & pwrite & ~reg_reset"] \
  words_4_to_7 [list [expr {$upper_zero & ~$address(5) & $address(4) & $mask}] "paddr\[11:5\] == 0 & paddr\[4\]"] \
  address_3_2  [list [expr {$address(3) & $address(2)}] "paddr\[3\] & paddr\[2\]"] \
  word_info    [list [expr {$upper_zero & $address(5) & $address(4) & ~$address(3) & ~$address(2) & $mask}] \
                 "paddr\[11:2\] == 0x00C"] \
  pwdata_0     [list [port pwdata\[0\]] "pwdata\[0\]"] \
  pwrite       [list $pwrite "pwrite"] \
  pwrite_n     [list [expr {~$pwrite & $mask}] "~pwrite"] \
  reg_reset    [list $reg_reset "~u_apb_regs.u_sync_reset.q\[0\]"]]

# every net of each function, ports aside so that no port gains a load
set found {}
foreach key [dict keys $functions] {
  lassign [dict get $functions $key] word text
  set nets [lmap net $candidates {expr {$::value([$net getName]) == $word && ![port_net $net] ? $net : [continue]}}]
  if {![llength $nets]} {
    error "patch: no net of the register file computes $key ($text)"
  }
  dict set found $key $nets
  puts "patch: $key ($text): [llength $nets] nets, [join [lmap net $nets {$net getName}] {, }]"
}

# nets taken by register and port
set named [dict create \
  captured_next [list [[$captured_register findITerm D] getNet] "D of register [$captured_register getName]"] \
  irq_next      [list [[$irq_register findITerm D] getNet] "D of register [$irq_register getName], which drives port irq"]]
foreach bit {0 8} {
  set buffer [[driver_of [[$block findBTerm prdata\[$bit\]] getNet]] getInst]
  dict set named prdata_$bit [list [[$buffer findITerm A] getNet] "input of [$buffer getName], the output buffer of port prdata\[$bit\]"]
}
dict for {key entry} $named {
  lassign $entry net text
  puts "patch: $key is net [$net getName], the $text"
}

# spare groups and the clock root of their flops
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port above net [$net getName]"
}
# spare cells whose pins an earlier routing attempt found under held wires
set blocked {}
if {[file exists $::env(PATCH_BLOCKED)]} {
  set file [open $::env(PATCH_BLOCKED)]
  set blocked [lsort -unique [split [string trim [read $file]]]]
  close $file
}
foreach name $blocked {
  puts "patch: $name is left out, a held wire covers the access to one of its pins"
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z]+\d+)$} [$inst getName] -> group cell]} {
    dict set groups $group cells $cell $inst
  }
}
dict for {group entry} $groups {
  set flop [dict get $entry cells sdfh0]
  dict set groups $group place [place_of $flop]
  dict set groups $group branch [clock_root [[$flop findITerm CLK] getNet]]
}
proc free_cell {group function} {
  dict for {cell inst} [dict get $::groups $group cells] {
    if {[string match $function\[0-9\]* $cell] && ![info exists ::taken($inst)] && [$inst getName] ni $::blocked} {
      set output [expr {$function eq "sdfh" ? "QN" : "Y"}]
      if {[[$inst findITerm $output] getNet] eq "NULL"} {
        return $inst
      }
    }
  }
  return ""
}
proc nearest_group {function anchor {branch ""}} {
  set best ""
  dict for {group entry} $::groups {
    if {$branch ne "" && [dict get $entry branch] ne $branch} {
      continue
    }
    set inst [free_cell $group $function]
    if {$inst eq ""} {
      continue
    }
    set cost [distance [dict get $entry place] $anchor]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $group $inst]
    }
  }
  if {$best eq ""} {
    error "patch: no free $function in a spare group"
  }
  return [lrange $best 1 2]
}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# edits on dont_touch cells and nets
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach old [list [$iterm getNet] $net] {
    if {$old ne "NULL" && $old ne ""} {
      if {![dict exists $::pins_before [$old getName]]} {
        dict set ::pins_before [$old getName] [lmap pin [$old getITerms] {$pin getName}]
      }
      lappend ::touched [$old getName]
      set net_held([$old getName]) [$old isDoNotTouch]
      $old setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach {name value} [array get net_held] {
    [$::block findNet $name] setDoNotTouch $value
  }
  $inst setDoNotTouch $held
}

# the new register
set register_file [centre [lmap inst [$block getInsts] {
  expr {[string match u_apb_regs.* [$inst getName]] ? [place_of $inst] : [continue]}
}]]
lassign [nearest_group sdfh $register_file pclk] flop_group flop
set taken($flop) 1
set capture_n [odb::dbNet_create $block eco1_irq_capture_n]
reconnect [$flop findITerm QN] $capture_n
puts "patch: IRQ_CAPTURE is [$flop getName] at [where $flop], the pclk spare flop nearest the register file\
  centre ([um [lindex $register_file 0]], [um [lindex $register_file 1]]) um"

# new logic
# Each gate takes a free cell of the group nearest the pins it joins. A net read by function
# is taken from the copy whose driver is nearest that cell.
set gates {
  word_7            maj  {A found:words_4_to_7 B found:address_3_2 C tie:zero}  {}
  write_7_n         nand {A new:word_7 B found:write}                          {}
  write_7           inv  {A new:write_7_n}                                     {}
  capture_hold      nor  {A new:irq_capture_n B found:reg_reset}               {}
  capture_next_n    aoi  {A1 new:write_7 A2 found:pwdata_0 B1 new:write_7_n B2 new:capture_hold} {}
  capture_next      inv  {A new:capture_next_n}                                {flop:D}
  irq_next_n        aoi  {A1 named:captured_next A2 new:capture_next B1 named:irq_next B2 tie:one} {}
  irq_next          inv  {A new:irq_next_n}                                    {irq:D}
  read_7_n          nand {A new:word_7 B found:access}                         {}
  read_7_set        nor  {A new:irq_capture_n B new:read_7_n}                  {}
  info_n            nand {A found:word_info B found:access}                    {}
  read_info         nor  {A new:info_n B found:pwrite}                         {}
  prdata_0_n        aoi  {A1 new:read_7_set A2 found:pwrite_n B1 named:prdata_0 B2 tie:one} {}
  prdata_0          inv  {A new:prdata_0_n}                                    {prdata0:A}
  prdata_8_n        nor  {A new:read_info B named:prdata_8}                    {}
  prdata_8          inv  {A new:prdata_8_n}                                    {prdata8:A}
}
set new [dict create irq_capture_n $capture_n]
set cell_of [dict create irq_capture_n $flop]
set sink_pins [dict create \
  flop:D [$flop findITerm D] \
  irq:D [$irq_register findITerm D] \
  prdata0:A [[[driver_of [[$block findBTerm prdata\[0\]] getNet]] getInst] findITerm A] \
  prdata8:A [[[driver_of [[$block findBTerm prdata\[8\]] getNet]] getInst] findITerm A]]
proc found_nearest {key anchor} {
  set best ""
  foreach net [dict get $::found $key] {
    set cost [distance [place_of [[driver_of $net] getInst]] $anchor]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  return [lindex $best 1]
}
set used {}
foreach {name function inputs sinks} $gates {
  set points {}
  foreach {pin source} $inputs {
    lassign [split $source :] kind key
    switch $kind {
      new { lappend points [place_of [dict get $cell_of $key]] }
      named { lappend points [place_of [[driver_of [lindex [dict get $named $key] 0]] getInst]] }
    }
  }
  foreach sink $sinks {
    lappend points [place_of [[dict get $sink_pins $sink] getInst]]
  }
  if {![llength $points]} {
    foreach {pin source} $inputs {
      lassign [split $source :] kind key
      if {$kind eq "found"} {
        lappend points {*}[lmap net [dict get $found $key] {place_of [[driver_of $net] getInst]}]
      }
    }
  }
  set anchor [centre $points]
  lassign [nearest_group $function $anchor] group inst
  set taken($inst) 1
  dict lappend used $group [$inst getName]
  set output [odb::dbNet_create $block eco1_$name]
  dict set new $name $output
  dict set cell_of $name $inst
  reconnect [$inst findITerm Y] $output
  set joins {}
  foreach {pin source} $inputs {
    lassign [split $source :] kind key
    switch $kind {
      new { set net [dict get $new $key] }
      found { set net [found_nearest $key [place_of $inst]] }
      named { set net [lindex [dict get $named $key] 0] }
      tie { set net [$block findNet spare_${group}_$key] }
    }
    if {$net eq "NULL" || $net eq ""} {
      error "patch: no net for $source of $name"
    }
    reconnect [$inst findITerm $pin] $net
    lappend joins "$pin=[$net getName]"
  }
  foreach sink $sinks {
    set iterm [dict get $sink_pins $sink]
    lappend joins "Y->[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    reconnect $iterm $output
  }
  puts "patch: $name = [$inst getName] ([[$inst getMaster] getName]) at [where $inst], [join $joins {, }]"
}

# scan
# The new flop goes into the pclk chain between the two linked flops that it lengthens least.
set best ""
foreach inst [$block getInsts] {
  if {![sequential $inst] || [string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set previous [driver_of [$scan_input getNet]]
  if {$previous eq "" || ![sequential [$previous getInst]] || [[$previous getMTerm] getName] ne "QN"} {
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne "pclk" || [clock_root [[[$previous getInst] findITerm CLK] getNet]] ne "pclk"} {
    continue
  }
  set here [place_of $flop]
  set cost [expr {[distance [place_of [$previous getInst]] $here] + [distance $here [place_of $inst]] \
    - [distance [place_of [$previous getInst]] [place_of $inst]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost [$previous getInst] $inst]
  }
}
if {$best eq ""} {
  error "patch: no linked pair of pclk scan flops"
}
lassign $best cost scan_previous scan_next
set scan_from [[$scan_previous findITerm QN] getNet]
set scan_enable [[$scan_next findITerm SE] getNet]
reconnect [$flop findITerm SI] $scan_from
reconnect [$scan_next findITerm SI] $capture_n
reconnect [$flop findITerm SE] $scan_enable
puts "patch: scan [$scan_previous getName] -> [$flop getName] -> [$scan_next getName], SI from net [$scan_from getName],\
  SE on net [$scan_enable getName], chain [um $cost] um longer"

# wires of the nets whose pins changed
# A net that only gains pins keeps its wire, and routing adds a branch to the new pins. A net that
# lost a pin is routed again whole, since its wire still reaches the pin.
set patch_nets [lsort -unique [concat $touched [lmap net [dict values $new] {$net getName}]]]
set classes {}
foreach name $patch_nets {
  set net [$block findNet $name]
  set pins [lmap pin [$net getITerms] {$pin getName}]
  if {![dict exists $pins_before $name] || ![llength [dict get $pins_before $name]]} {
    dict set classes $name new
  } elseif {[llength [lmap pin [dict get $pins_before $name] {expr {$pin in $pins ? [continue] : $pin}}]]} {
    dict set classes $name reroute
  } else {
    dict set classes $name [concat gain [lmap pin $pins {expr {$pin in [dict get $pins_before $name] ? [continue] : $pin}}]]
  }
  if {[lindex [dict get $classes $name] 0] ne "gain" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "patch: net $name, [dict get $classes $name]"
}
foreach inst [array names taken] {
  $inst setDoNotTouch 1
}
dict for {group names} $used {
  puts "patch: group $group ([dict get $groups $group branch] branch) gives [join $names {, }]"
}
puts "patch: [array size taken] spare cells taken, [llength $patch_nets] nets to route"
set file [open $::env(PATCH_NETS) w]
dict for {name class} $classes {
  puts $file "$name $class"
}
close $file
write_db $::env(PATCH_OUT)
write_def $::env(PATCH_DEF)
