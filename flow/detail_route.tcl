source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/8_groute.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/9_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# Antenna faults left by the router get diodes and another pass of the router.
check_antennas -report_file $flow_dir/9_route.antenna.rpt
repair_antennas -iterations 3
detailed_route -output_drc $flow_dir/9_route.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $flow_dir/9_route.antenna.rpt

# FILL
filler_placement $filler_cells
check_placement -verbose

write_db $flow_dir/9_routed.odb
write_def $flow_dir/9_routed.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_routed.spef
set reports $flow_dir/9_routed
source flow/reports.tcl
report_clock_skew -digits 1 > $reports.skew.rpt
