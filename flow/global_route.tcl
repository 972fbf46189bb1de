source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
read_db $flow_dir/7_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is reported and listed rather than fatal, so that the later stages and sign-off run on
# the congested routes too.
global_route -congestion_report_file $flow_dir/8_groute.congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing

# CLOCK TREE ON THE GLOBAL ROUTES
# Congestion takes the routes of the branches to the banks up to four times the length that the
# tree was built for, so the banks' clock arrives up to 340 ps late. The tree is evened out on
# these routes by the layout tool's own step, where the make include names one.
if {[info exists ::env(CLOCK_TREE_EVEN)]} {
    source $::env(CLOCK_TREE_EVEN)
    estimate_parasitics -global_routing
}

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/8_groute.congestion.rpt -allow_congestion

check_placement -verbose

# The incremental routes of the repairs lengthen some branches again.
if {[info exists ::env(CLOCK_TREE_EVEN)]} {
    estimate_parasitics -global_routing
    source $::env(CLOCK_TREE_EVEN)
}

# REPORTS
estimate_parasitics -global_routing
set reports $flow_dir/8_groute
source flow/reports.tcl
report_clock_skew -digits 1 > $reports.skew.rpt

write_db $flow_dir/8_groute.odb
