source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PATCH_OUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the patch's wires from the scratch routing, replayed step by step
set file [open $::env(ROUTE_WIRES)]
set nets 0
set branches 0
set steps 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    net - append {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        error "splice: no net [lindex $words 1]"
      }
      set encoder [odb::dbWireEncoder]
      if {[lindex $words 0] eq "append"} {
        if {[$net getWire] eq "NULL"} {
          error "splice: net [$net getName] has no wire to add a branch to"
        }
        $encoder append [$net getWire]
        incr branches
      } else {
        if {[$net getWire] ne "NULL"} {
          error "splice: net [$net getName] already has a wire"
        }
        $encoder begin [odb::dbWire_create $net]
      }
      array unset junction
      incr nets
    }
    path {
      $encoder newPath [$tech findLayer [lindex $words 1]] [lindex $words 2]
    }
    junction {
      $encoder newPath $junction([lindex $words 1]) [lindex $words 2]
    }
    point {
      lassign $words - x y id
      set junction($id) [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $words - x y extension id
      set junction($id) [$encoder addPoint $x $y $extension]
    }
    tech_via {
      set via [$tech findVia [lindex $words 1]]
      if {$via eq "NULL"} {
        error "splice: no technology via [lindex $words 1]"
      }
      set junction([lindex $words 2]) [$encoder addTechVia $via]
    }
    via {
      set via [$block findVia [lindex $words 1]]
      if {$via eq "NULL"} {
        error "splice: no block via [lindex $words 1]"
      }
      set junction([lindex $words 2]) [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}[lrange $words 1 4]
    }
    end {
      $encoder end
    }
    default {
      error "splice: cannot read '$line'"
    }
  }
  incr steps
}
close $file
puts "splice: $nets nets, $branches of them branches added to a kept wire, $steps wire steps"
write_db $::env(SPLICE_OUT)
