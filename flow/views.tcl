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
    # every occupied layer, implants and the M8 and M9 grid included, with the bounding box of all
    # shapes, which overhangs the die. The supply pins keep their M9 stripes and the obstructions
    # the signal layers, both clipped to the die.
    set supply_layer M9
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set obstructed {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend obstructed [$layer getName]
      }
    }

    set stream [open $lef]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    set section ""
    set keep 1
    set supply_shapes {}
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
          set keep 1
        }
        LAYER {
          set layer [lindex $words 1]
          switch $section {
            supply {set keep [expr {$layer eq $supply_layer}]}
            obstruction {set keep [expr {$layer in $obstructed}]}
          }
        }
        RECT {
          if {$keep && $section in {supply obstruction}} {
            if {[llength $words] != 6 || ![string is double -strict [lindex $words 1]]} {
              error "abstract: unexpected shape in $section: $line"
            }
            lassign [lrange $words 1 4] x0 y0 x1 y1
            set x0 [expr {max($x0, 0)}]
            set y0 [expr {max($y0, 0)}]
            set x1 [expr {min($x1, $width)}]
            set y1 [expr {min($y1, $height)}]
            if {$x0 >= $x1 || $y0 >= $y1} {
              continue
            }
            regexp {^\s*} $line indent
            set line "${indent}RECT  $x0 $y0 $x1 $y1 ;"
            if {$section eq "supply"} {
              dict incr supply_shapes $pin
            }
          }
        }
        POLYGON -
        VIA {
          if {$section ne "signal"} {
            error "abstract: unexpected shape in $section: $line"
          }
        }
      }
      if {!$keep && [lindex $words 0] in {LAYER RECT}} {
        continue
      }
      lappend edited $line
    }
    dict for {pin count} $supply_shapes {
      if {$count == 0} {
        error "abstract: supply pin $pin has no shape on $supply_layer"
      }
    }
    set stream [open $lef w]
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
    write_timing_model -library_name dpd_est_$view -cell_name dpd_est [file join $out dpd_est_$view.lib]
    file delete $model_sdc
  }
  default {
    error "unknown view $view"
  }
}
