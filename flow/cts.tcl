source flow/settings.tcl
set timing_corners {slow fast}
source flow/read_kit.tcl
read_db $flow_dir/6_placed.odb
source flow/timing_setup.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The macros take their bank's clock ahead of the bank flops, so their 50 ps input hold is met
# without buffers on the write pins that the read-add-write path shares. Their pins leave the tree
# here and get their own buffers once it is built.
set block [ord::get_db_block]
set macro_branch {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "macro clock pin [$inst getName]/$pin has no net" }
        dict set macro_branch [$inst getName] [$net getName]
        $iterm disconnect
    }
}
puts "macros held out of the tree: [dict size $macro_branch]"
if {[dict size $macro_branch] != 32} { error "expected 32 macros, found [dict size $macro_branch]" }

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# MACRO TAPS
# Nets below a branch net, through buffers only, that drive no register or gate directly.
proc branch_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set leaf 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} { set leaf 1 }
        }
        if {!$leaf} { lappend found $output }
        lappend found {*}[branch_nets $output]
    }
    return $found
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc bank_of {name} {
    regexp {^g_bank\\?\[([0-9]+)\\?\]} $name -> bank
    return $bank
}

proc bank_first_arrivals {} {
    set first {}
    foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock==1"] {
        set name [get_full_name $pin]
        if {![regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} continue
        set time [get_property $pin arrival_max_rise]
        if {![dict exists $first $bank] || $time < [dict get $first $bank]} { dict set first $bank $time }
    }
    return $first
}

# Latest net that arrives no later than the limit, or else the earliest one.
proc pick_tap {nets limit} {
    set best ""
    set earliest ""
    foreach net $nets {
        set time [net_arrival $net]
        if {$earliest eq "" || $time < [net_arrival $earliest]} { set earliest $net }
        if {$time <= $limit && ($best eq "" || $time > [net_arrival $best])} { set best $net }
    }
    return [expr {$best eq "" ? $earliest : $best}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_first [bank_first_arrivals]

set bank_group {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" && [string match {g_bank*} [$inst getName]]} {
        dict set bank_group [bank_of [$inst getName]] [$inst getGroup]
    }
}

# The leaves are balanced, so the branch buffer nearest to a macro arrives no earlier than the
# bank's flops. The tap is chosen by arrival instead, as the latest one that still leaves the lead
# after the two buffers of the macro's feed. A small buffer beside the tap drives the wire to the
# macro, so that the tree's own branches see no more load than one input.
set tap_buffer_master [[ord::get_db] findMaster $macro_tap_buffer]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macro_feed {}
dict for {macro_name net_name} $macro_branch {
    set macro [$block findInst $macro_name]
    # The branch's own net counts too, for a bank whose branch has no buffer early enough below it.
    set branch [$block findNet $net_name]
    set candidates [concat [list $branch] [branch_nets $branch]]
    set limit [expr {[dict get $bank_first [bank_of $macro_name]] - $macro_clock_lead - $macro_feed_delay}]
    set tap [pick_tap $candidates $limit]

    set name [regsub -all {[^A-Za-z0-9]+} $macro_name _]
    set tap_buffer [odb::dbInst_create $block $tap_buffer_master macro_tap_buffer_$name]
    set feed [odb::dbNet_create $block macro_feed_$name]
    $feed setSigType CLOCK
    [$tap_buffer findITerm A] connect $tap
    [$tap_buffer findITerm Y] connect $feed
    $tap_buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
    $tap_buffer setPlacementStatus PLACED

    # The pin lies in the macro's halo, so the buffer starts in the channel beside it and joins
    # the bank pair's region, which the legalizer would otherwise keep it out of.
    set pin_box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $halo - [$macro_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $halo}]
    }
    set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax] - [$macro_buffer_master getHeight]) / 2}]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$name]
    set output [odb::dbNet_create $block macro_clock_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach pin $macro_clock_pins { [$macro findITerm $pin] connect $output }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    if {[dict exists $bank_group [bank_of $macro_name]]} { [dict get $bank_group [bank_of $macro_name]] addInst $buffer }

    dict set macro_feed $macro_name [list $tap_buffer $candidates]
}
# Cells made by odb have no supply nets until the global rules are applied again.
global_connect
detailed_placement

# Feeds that came out slower than guessed move up to an earlier tap by the shortfall.
proc macro_leads {} {
    global macro_feed macro_clock_pins
    set first [bank_first_arrivals]
    set leads {}
    foreach macro_name [dict keys $macro_feed] {
        set arrival [get_property [get_pins $macro_name/[lindex $macro_clock_pins 0]] arrival_max_rise]
        dict set leads $macro_name [expr {[dict get $first [bank_of $macro_name]] - $arrival}]
    }
    return $leads
}

estimate_parasitics -placement
set moved 0
dict for {macro_name lead} [macro_leads] {
    if {$lead >= $macro_clock_lead} continue
    lassign [dict get $macro_feed $macro_name] tap_buffer candidates
    set input [$tap_buffer findITerm A]
    set tap [pick_tap $candidates [expr {[net_arrival [$input getNet]] - ($macro_clock_lead - $lead)}]]
    if {$tap eq [$input getNet]} continue
    $input disconnect
    $input connect $tap
    $tap_buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
    incr moved
}
if {$moved} {
    detailed_placement
    estimate_parasitics -placement
}
set leads [lsort -real [dict values [macro_leads]]]
puts [format "macro feeds: %d moved to an earlier tap, leads %.1f to %.1f ps" $moved [lindex $leads 0] [lindex $leads end]]

# TIMING AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_dir/7_cts
source flow/reports.tcl
report_clock_skew -digits 1 > $reports.skew.rpt

write_db $flow_dir/7_cts.odb
