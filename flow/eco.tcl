source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $flow_dir/$eco_input.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The layout tool's extraction refuses this layout (shorts left by the router), so the ECO reads
# sign-off's extraction of the same routes, one file a corner.
set parasitics $::env(PARASITICS_DIR)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

# RESET PORTS IN SHIFT
# Mode shift times rst_n and presetn into their synchronizers' first stages at the mean arrival,
# where mode func has no hold check. Those two checks are added here, so one repair covers both modes.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

puts "eco: before repair"
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Slew, capacitance and hold only. Setup misses by over a nanosecond on thousands of write
# schedule endpoints, which buffers on the routes cannot close and would only crowd them further.
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_route -start_incremental
repair_design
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
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/$eco_output.congestion.rpt

puts "eco: after repair, placement parasitics on the changed nets"
report_worst_slack -min -digits 1

# ROUTE AND FILL
set_thread_count $route_threads
set route_report $flow_dir/$eco_output.drc.rpt
detailed_route -output_drc $route_report \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
source flow/route_open_nets.tcl
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def
