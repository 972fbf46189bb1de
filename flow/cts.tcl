source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/6_placed.odb
source flow/timing_setup.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The macros take their bank's clock ahead of the bank flops, so their 50 ps input hold is met
# without buffers on the write pins that the read-add-write path shares. Their pins leave the tree
# here. Once it is built, each macro gets its own buffer, fed from the branch buffer nearest to it
# that drives no register directly, so it sits a stage above the bank's leaves.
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

# Buffers below a branch net, through buffers only, that drive no register or gate directly.
proc branch_buffers {net} {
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
        if {!$leaf} { lappend found $inst }
        lappend found {*}[branch_buffers $output]
    }
    return $found
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {macro_name net_name} $macro_branch {
    set macro [$block findInst $macro_name]
    set pin_box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates [branch_buffers [$block findNet $net_name]]
    if {![llength $candidates]} { error "no branch buffer below $net_name for $macro_name" }
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
    set name [regsub -all {[^A-Za-z0-9]+} $macro_name _]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$name]
    set output [odb::dbNet_create $block macro_clock_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $output
    foreach pin $macro_clock_pins { [$macro findITerm $pin] connect $output }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
}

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
