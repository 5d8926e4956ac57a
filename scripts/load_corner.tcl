# one corner of the design for timing and power
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}

# Liberty of the corner, every threshold flavour
foreach vt {R L SL} {
  foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
# The SRAMs have a typical view only, which every corner reads.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $database

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner. Without one, a placed
# database gets the placement estimate and an unplaced one none.
set parasitics none
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  set placed 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      set placed 0
      break
    }
  }
  if {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

source constraints/[expr {[info exists mode] ? $mode : "func"}].sdc
set_propagated_clock [all_clocks]
