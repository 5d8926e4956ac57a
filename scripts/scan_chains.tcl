proc stop {message} {
  puts "scan_chains: $message"
  puts "SCAN CHAINS FAIL"
  exit 1
}
foreach name {SCAN_ODB SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file exists $::env(SCAN_ODB)]} {
  stop "SCAN_ODB: no file $::env(SCAN_ODB)"
}
# a stale chain file from an earlier run must not stand for this one
file delete -force $::env(SCAN_CHAINS)
if {[catch {read_db $::env(SCAN_ODB)} message]} {
  stop "cannot read $::env(SCAN_ODB): $message"
}
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  if {[catch {source $::env(SCAN_EDIT)} message]} {
    stop "the edit $::env(SCAN_EDIT) stopped: $message"
  }
}
set block [ord::get_db_block]
set failures {}
set chain_count 8

proc pin_name {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# loads of a net, seen through buffers
# Each load is a kind and an object, one of: pin (an input pin), port (an output port), open (a
# buffer that drives nothing), loop (a net that buffers reach twice).
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      lappend loads [list loop $net]
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend loads [list pin $iterm]
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [llength [$next getITerms]] + [llength [$next getBTerms]] < 2} {
        lappend loads [list open $inst]
      } else {
        lappend pending $next
      }
    }
  }
  return $loads
}

# source of a net, seen back through buffers: a pin, a port or nothing
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "[$inst getName]/A"]
    }
  }
  return [list none "64 buffers back from [$net getName]"]
}

# scan output gates
# Each scan_out port is driven, through buffers, by an AND of the last flop and scan_en.
set end_gates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no scan_out\[$chain\] port net"
  }
  lassign [source_through_buffers [$bterm getNet]] kind source
  if {$kind ne "pin" || ![string match AND2* [[[$source getInst] getMaster] getName]]} {
    lappend failures "scan_out\[$chain\] is driven by [expr {$kind eq "pin" ? [pin_name $source] : "$kind $source"}], not by an AND2 through buffers"
    continue
  }
  set gate [$source getInst]
  set enable_pins {}
  set chain_pins {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [source_through_buffers $net] eq {port scan_en}} {
      lappend enable_pins [[$iterm getMTerm] getName]
    } else {
      lappend chain_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $enable_pins] != 1 || [llength $chain_pins] != 1} {
    lappend failures "scan_out\[$chain\] gate [$gate getName] has [llength $enable_pins] inputs from scan_en, expected one"
    continue
  }
  dict set end_gates $gate [list $chain [lindex $chain_pins 0]]
}

# chains, from each scan_in port
set placed {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  lappend chains {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no scan_in\[$chain\] port net"
  }

  # first hop: buffers only, up to one SI
  set first {}
  foreach load [loads_through_buffers [$bterm getNet]] {
    lassign $load kind object
    if {$kind eq "pin" && [string match SDFH* [[[$object getInst] getMaster] getName]] && [[$object getMTerm] getName] eq "SI"} {
      lappend first [$object getInst]
    } elseif {$kind eq "pin"} {
      lappend failures "chain $chain: scan_in\[$chain\] reaches [pin_name $object], which is neither a buffer nor a flop SI"
    } elseif {$kind eq "open"} {
      lappend failures "chain $chain: buffer [$object getName] after scan_in\[$chain\] reaches neither an SI nor a scan_out gate"
    } else {
      lappend failures "chain $chain: scan_in\[$chain\] reaches $kind [$object getName]"
    }
  }
  if {[llength $first] != 1} {
    lappend failures "chain $chain: scan_in\[$chain\] reaches [llength $first] flop SI pins, expected one"
    continue
  }

  # flop to flop, QN through buffers to the next SI
  # A QN also feeds the flop's own logic, so loads that are neither an SI nor a scan_out gate are left alone.
  set flop [lindex $first 0]
  set ended 0
  while {!$ended} {
    if {[dict exists $placed $flop]} {
      lassign [dict get $placed $flop] other position
      lappend failures "chain $chain: loop, [$flop getName] after position [llength $flops] is already chain $other position $position"
      break
    }
    dict set placed $flop [list $chain [llength $flops]]
    lappend flops $flop
    set enable [[$flop findITerm SE] getNet]
    set source [expr {$enable eq "NULL" ? {none open} : [source_through_buffers $enable]}]
    if {$source ne {port scan_en}} {
      lassign $source kind object
      lappend failures "chain $chain: SE of [$flop getName] comes from [expr {$kind eq "pin" ? [pin_name $object] : "$kind $object"}], not from scan_en"
    }
    set output [$flop findITerm QN]
    set next {}
    set ends {}
    set dead {}
    if {[$output getNet] ne "NULL"} {
      foreach load [loads_through_buffers [$output getNet]] {
        lassign $load kind object
        if {$kind eq "open" || $kind eq "loop"} {
          lappend dead "$kind [$object getName]"
          continue
        }
        if {$kind ne "pin"} {
          continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend next $inst
        } elseif {[dict exists $end_gates $inst] && [lindex [dict get $end_gates $inst] 1] eq $pin} {
          lappend ends [lindex [dict get $end_gates $inst] 0]
        }
      }
    }
    if {[llength $dead]} {
      lappend failures "chain $chain: QN of [$flop getName] has a branch that reaches neither an SI nor a scan_out gate ([join $dead {, }])"
      break
    }
    if {[llength $next] + [llength $ends] > 1} {
      set names [concat [lmap inst $next {string cat [$inst getName] /SI}] [lmap end $ends {string cat "scan_out\[$end\] gate"}]]
      lappend failures "chain $chain: QN of [$flop getName] has [llength $names] scan successors: [join $names {, }]"
      break
    }
    if {[llength $ends]} {
      if {[lindex $ends 0] != $chain} {
        lappend failures "chain $chain: ends on [$flop getName] at the gate of scan_out\[[lindex $ends 0]\], not scan_out\[$chain\]"
        break
      }
      set ended 1
    } elseif {[llength $next]} {
      set flop [lindex $next 0]
    } else {
      lappend failures "chain $chain: QN of [$flop getName] reaches neither an SI nor a scan_out gate"
      break
    }
  }
  lset chains $chain $flops
  if {$ended} {
    puts "scan chain $chain: [llength $flops] flops, scan_in\[$chain\] to [$flop getName]"
  } else {
    puts "scan chain $chain: stopped after [llength $flops] flops"
  }
}

# flops in no chain
# Spare flops stay out with SI on a tie cell until an ECO stitches one in. A spare whose QN
# drives logic is in use, so it must be in a chain like any other flop.
set spares 0
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $placed $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set tied [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  set output [[$inst findITerm QN] getNet]
  set used [expr {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1}]
  if {[string match spare_* [$inst getName]] && $tied && !$used} {
    incr spares
  } else {
    lappend unchained [$inst getName]
  }
}
puts "scan flops: [dict size $placed] in $chain_count chains, $spares spare flops out of chains with SI tied"
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops in no chain: [join [lrange $unchained 0 9] {, }][expr {[llength $unchained] > 10 ? ", ..." : ""}]"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "SCAN CHAINS FAIL"
  exit 1
}

set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "# generated by scripts/scan_chains.tcl from $::env(SCAN_ODB): chain, position from scan_in, flop; each QN drives the next SI"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }
}
close $chain_file
puts "SCAN CHAINS PASS"
