source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
set stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_routed"}]
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction refuses a layout with shorts. The summary then carries the refusal and no slack, which
# the slack check counts as a missing figure.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    set channel [open $flow_dir/$stage.summary.rpt w]
    puts $channel "extraction refused: $message"
    close $channel
    exit 0
}
write_spef $flow_dir/$stage.spef

# REPORTS
set reports $flow_dir/$stage
source flow/reports.tcl
report_clock_skew -digits 1 > $reports.skew.rpt
