# OPEN NETS
# In the crowded field the router can end with a pin that its net's wire doesn't reach, an Open
# marker in its report. The wires of those nets are taken off and routed again, on the routes
# that stand, and the stage stops if a pin is still unreached after three rounds.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set open_nets {}
    set type ""
    set channel [open $route_report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {$type eq "Open" && [regexp {^\s+srcs: net:(\S+)} $line -> name]} {
            lappend open_nets $name
        }
    }
    close $channel
    set open_nets [lsort -unique $open_nets]
    puts "open nets, round $round: [llength $open_nets] $open_nets"
    if {[llength $open_nets] == 0} break

    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    global_route -start_incremental
    foreach name $open_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "open net $name of $route_report is not in the design"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $route_report \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
if {[llength $open_nets] > 0 || ![design_is_routed -verbose]} {
    error "nets left open after routing: $open_nets"
}
