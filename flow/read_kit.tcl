set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Stages from the clock tree on load the fast corner too, so that hold is repaired where it is
# shortest. The macro has a typical view only, which both corners take.
if {[info exists timing_corners] && "fast" in $timing_corners} {
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    foreach lib $macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs { read_liberty $lib }
    foreach lib $macro_libs { read_liberty $lib }
}

set flow_dir $::env(FLOW_DIR)
