# clock tree
# The SDC is read again and timing repaired in the POST_CTS hook, once the tree is built.
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 40 -sink_clustering_max_diameter 60
export CLOCK_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_L
export CLOCK_SLEW_PS          = 60
export CLOCK_WIRE_MAX_UM      = 80
export CLOCK_SPLIT_LOADS      = 20
export CLOCK_REPAIR_BUFFER    = BUFx12_ASAP7_75t_L
export CLOCK_INSERTION_PS     = 350
export CLOCK_SKEW_PS          = 80
export CLOCK_PAD_BUFFER       = BUFx4_ASAP7_75t_L
export SRAM_DELAY_BUFFER      = BUFx2_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL  = flow/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post_global.tcl

# final report and layout
export PRE_FINAL_REPORT_TCL  = flow/final_pre_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_post_report.tcl
# the fakeram macros have no layout and stay as references in the GDS
export GDS_ALLOW_EMPTY       = fakeram.*
