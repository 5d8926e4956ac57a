# hand-off views from the routed database, one kind of view per session
# VIEW is func or shift (constraints), abstract (LEF), or SS, TT or FF (Liberty and SPEF).
set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]

proc read_corner_liberty {variable {corner ""}} {
  foreach file [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

switch $view {
  func -
  shift {
    # constraints of one mode as sign-off reads them, with port delays from the built tree at
    # every corner
    define_corners {*}[dict keys $libraries]
    dict for {corner variable} $libraries {
      read_corner_liberty $variable $corner
    }
    read_db $::env(RESULTS_DIR)/6_final.odb
    extract
    set spef [file join $out work_$view.spef]
    write_spef $spef
    foreach corner [dict keys $libraries] {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source constraints/$view.sdc
    write_sdc -no_timestamp [file join $out dpd_est_$view.sdc]
    file delete $spef
  }
  abstract {
    read_db $::env(RESULTS_DIR)/6_final.odb
    set lef [file join $out dpd_est.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # The writer gives the supply pins every grid shape that meets the die edge, and obstructs
    # every occupied layer, implants included, with the bounding box of all shapes, which overhangs
    # the die and covers the pins. The supply pins keep their M9 stripes clipped to the die, and
    # the writer's obstructions are replaced below.
    set supply_layer M9
    set stream [open $lef]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    set section ""
    set keep 1
    set supply_shapes {}
    set pin_shapes {}
    set obstruction_line -1
    set edited {}
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        SIZE {
          lassign $words - width - height
        }
        PIN {
          set section signal
          set pin [lindex $words 1]
          set keep 1
        }
        USE {
          if {[lindex $words 1] in {POWER GROUND}} {
            set section supply
            dict set supply_shapes $pin 0
          }
        }
        OBS {
          set section obstruction
          set obstruction_line [llength $edited]
        }
        END {
          if {$section eq "obstruction"} {
            set section ""
            continue
          }
        }
        LAYER {
          set layer [lindex $words 1]
          if {$section eq "supply"} {
            set keep [expr {$layer eq $supply_layer}]
          }
        }
        RECT {
          if {$keep && $section in {signal supply}} {
            if {[llength $words] != 6 || ![string is double -strict [lindex $words 1]]} {
              error "abstract: unexpected shape in $section: $line"
            }
            lassign [lrange $words 1 4] x0 y0 x1 y1
            if {$section eq "supply"} {
              set x0 [expr {max($x0, 0)}]
              set y0 [expr {max($y0, 0)}]
              set x1 [expr {min($x1, $width)}]
              set y1 [expr {min($y1, $height)}]
              if {$x0 >= $x1 || $y0 >= $y1} {
                continue
              }
              regexp {^\s*} $line indent
              set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
              dict incr supply_shapes $pin
            }
            dict lappend pin_shapes $layer [list $x0 $y0 $x1 $y1]
          }
        }
        POLYGON -
        VIA {
          if {$section ne "obstruction"} {
            error "abstract: unexpected shape in $section: $line"
          }
        }
      }
      if {$section eq "obstruction" || (!$keep && [lindex $words 0] in {LAYER RECT})} {
        continue
      }
      lappend edited $line
    }
    dict for {pin count} $supply_shapes {
      if {$count == 0} {
        error "abstract: supply pin $pin has no shape on $supply_layer"
      }
    }
    if {$obstruction_line < 0} {
      error "abstract: the writer gave no obstructions"
    }

    # Every routing layer up to the supply layer is obstructed over the die but for a cut-out around
    # each pin on it. The cut-out is the larger of one routing pitch and the layer's spacing beside a
    # wide shape (72 nm on M4 to M7, 1 um on M8 and M9), because the top's router takes the
    # obstruction for wide metal and finds no access point to an M4 or M5 pin within one pitch.
    # Via layers get no obstruction, since one of the two metals of any via inside the die is
    # obstructed there.
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die_width [expr {round($width * $dbu)}]
    set die_height [expr {round($height * $dbu)}]
    set die [odb::newSetFromRect 0 0 $die_width $die_height]
    set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
    set obstructions [list "  OBS"]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $supply_level} {
        continue
      }
      set name [$layer getName]
      set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
      set clearance [expr {max($pitch, [$layer getSpacing $die_width $die_height])}]
      set cut_outs {}
      if {[dict exists $pin_shapes $name]} {
        foreach shape [dict get $pin_shapes $name] {
          lassign [lmap value $shape {expr {round($value * $dbu)}}] x0 y0 x1 y1
          lappend cut_outs [odb::bloatSet [odb::newSetFromRect $x0 $y0 $x1 $y1] $clearance]
        }
      }
      lappend obstructions "    LAYER $name ;"
      foreach rect [odb::getRectangles [odb::subtractSet $die [odb::orSets $cut_outs]]] {
        set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
          string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
        }]
        lappend obstructions "     RECT  [join $corners] ;"
      }
    }
    lappend obstructions "  END"
    set edited [linsert $edited $obstruction_line {*}$obstructions]

    set stream [open $lef w]
    puts $stream "# generated by flow/views.tcl (make views) from the routed database, not edited by hand"
    puts $stream [join $edited \n]
    close $stream
  }
  SS -
  TT -
  FF {
    read_corner_liberty [dict get $libraries $view]
    read_db $::env(RESULTS_DIR)/6_final.odb
    extract
    write_spef [file join $out dpd_est_$view.spef]
    read_spef [file join $out dpd_est_$view.spef]

    # The timing model is written without the input driving cells: a driving cell on clk would
    # be counted into every arc, and the top adds its own drivers.
    set source [open [file join $out dpd_est_func.sdc]]
    set text [string map [list "\\\n" ""] [read $source]]
    close $source
    set model_sdc [file join $out work_model_$view.sdc]
    set model [open $model_sdc w]
    foreach line [split $text "\n"] {
      if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $model $line
      }
    }
    close $model
    read_sdc $model_sdc
    set liberty [file join $out dpd_est_$view.lib]
    write_timing_model -library_name dpd_est_$view -cell_name dpd_est $liberty
    file delete $model_sdc

    set stream [open $liberty]
    set text [read $stream]
    close $stream
    set stream [open $liberty w]
    puts $stream "/* generated by flow/views.tcl (make views) from the routed database, not edited by hand */"
    puts -nonewline $stream $text
    close $stream
  }
  default {
    error "unknown view $view"
  }
}
