source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
read_db $flow_dir/8_groute.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_thread_count $route_threads
set route_report $flow_dir/9_route.drc.rpt
detailed_route -output_drc $route_report \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
source flow/route_open_nets.tcl

# The kit's LEF has no antenna rules, so the check only confirms that nothing needs a diode.
check_antennas -report_file $flow_dir/9_route.antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/9_routed.odb
write_def $flow_dir/9_routed.def
