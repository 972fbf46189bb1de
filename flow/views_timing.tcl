source flow/settings.tcl
set corner $::env(VIEW_CORNER)

# One corner a session, because with both loaded the fast view takes the slow clock-to-output.
if {$corner eq "fast"} {
    set slow_libs $fast_libs
}
source flow/read_kit.tcl
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "10_eco"}]
read_db $flow_dir/$stage.odb
set views $flow_dir/views
file mkdir $views

# The view is written without the SDC's driving cell, which would otherwise count into every
# input arc and flatter hold at the chip level.
set source [open $::env(SDC_FUNC)]
set copy [open $views/view_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell *} [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS_DIR)/[dict get {slow SS fast FF} $corner].spef

# TIMING VIEW
write_timing_model -library_name gadag_rdm_$corner $views/gadag_rdm_$corner.lib
