source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/9_routed.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction refuses a layout with shorts, so a routed database with router markers stops here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_routed.spef

# REPORTS
set reports $flow_dir/9_routed
source flow/reports.tcl
report_clock_skew -digits 1 > $reports.skew.rpt
