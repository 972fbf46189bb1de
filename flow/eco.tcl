source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
read_db $flow_dir/9_routed.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
read_spef $flow_dir/9_routed.spef

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# New and resized cells are the only ones that may move, so the rest of the routes stay.
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Wires of the nets on changed cells are taken off, so that the router draws them again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: wires of $rerouted nets taken off"
global_route -end_incremental -congestion_report_file $flow_dir/10_eco.congestion.rpt

# ROUTE AND FILL
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/10_eco.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/10_eco.odb
write_def $flow_dir/10_eco.def
