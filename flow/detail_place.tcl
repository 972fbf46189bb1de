source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/5_chains.odb
source flow/timing_setup.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# PORT BUFFERS
# Each signal port gets its own buffer, so that the port sees one known load and the logic
# behind it one known driver.
buffer_ports

# REPAIR AND LEGALIZATION
# Electrical repair also builds the buffer trees of scan_en and of the high-fanout controls.
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_dir/6_placed
source flow/reports.tcl

write_db $flow_dir/6_placed.odb
write_def $flow_dir/6_placed.def
