export DESIGN_NAME = dpd_est
export PLATFORM    = asap7

export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = flow/flow.sdc
# ORFS unsets SDC_FILE before the clock tree, where the SDC is read again from the mean clock arrival
export FLOW_SDC       = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
# The SRAMs have a typical view only, which both corners read.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# threshold plan: RVT flops and logic, LVT and SLVT where timing asks for them
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
# Yosys's own adders with a Kogge-Stone carry unit and a single ABC pass for delay, in place of the
# platform's adder map, which is slow at this size.
export SYNTH_SCRIPT             = flow/synth.tcl
export SYNTH_ARGS               = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_DONT_USE_CELLS     = *_ASAP7_75t_SL
export ADDER_MAP_FILE           =
# ABC_AREA selects the platform's abc_area script, which maps for delay here; the speed script
# left ripple carry chains of MAJ cells in the wide adds
export ABC_AREA                 = 1
export ABC_CLOCK_PERIOD_IN_PS   = 941
# enables shared by fewer registers stay as muxes
export CLOCK_GATE_MIN_REGISTERS = 8

# floorplan
export PRE_FLOORPLAN_TCL   = flow/core_size.tcl
export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export PRE_TAPCELL_TCL     = flow/rows.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = flow/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export TARGET_UTILIZATION = 52
export CHANNEL_WIDTH      = 16
# The upper bank's lowest M4 pin lies 48 nm above its edge. Stacked flush, the router's wire at that
# pin touched the blockage of the bank below (R08).
export OBSERVATION_STACK_GAP = 0.288
export NORTH_GAP_MIN      = 20
export SOUTH_GAP_MIN      = 8

# placement
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_GLOBAL_PLACE_TCL   = flow/global_place.tcl
export PRE_RESIZE_TCL         = flow/resize.tcl
export POST_DETAIL_PLACE_TCL  = flow/supplies.tcl

# spare cells and scan chains, placed and stitched after global placement
export POST_GLOBAL_PLACE_TCL  = flow/post_global_place.tcl
export SPARE_CELLS            = INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 MAJx2 BUFx4 SDFHx1 SDFHx1
export SPARE_PITCH_UM         = 30
export SPARE_MIN_REGION_UM    = 4
export SPARE_ALWAYS_ON_GROUPS = 2
export SPARE_PCLK_GROUPS      = 2
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_R

# clock tree, routing and final layout
include flow/backend.mk
