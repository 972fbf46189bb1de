source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/2_grid.odb

# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same size and threshold. The new cell is made
# under the old name with the same D, CLK and QN nets and joins the old one's region group.
# SE joins scan_en, and SI is left for the stitching after global placement. None of the kit's
# scan flops has an asynchronous reset, so a flop with one stops the swap.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} $master_name -> plain tag]} {
        if {[regexp {^(DFF|DH|DL|SDF)} $master_name] && ![string match SDF* $master_name]} { lappend kept $master_name }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$tag]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
if {[llength $kept]} { error "scan_swap: flops without a scan twin: [lsort -unique $kept]" }
puts "scan_swap: $swapped flops swapped"

# LEAF CLOCK GATES
# Synthesis ties the test enable of the clock gates it adds low. They take the branch gates'
# test enable (scan_en or test_mode), so that their flops shift and capture like every other.
set branch_gate [$block findInst u_front_gate.u_cell]
if {$branch_gate eq "NULL"} { error "scan_swap: no branch clock gate u_front_gate.u_cell" }
set test_enable [[$branch_gate findITerm SE] getNet]
if {$test_enable eq "NULL"} { error "scan_swap: the branch clock gate has no test enable net" }
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_pin [$inst findITerm SE]
    set net [$enable_pin getNet]
    if {$net eq $test_enable} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$net ne "NULL" && !$tied} { error "scan_swap: clock gate [$inst getName] has a test enable that is neither tied nor the branch gates'" }
    $enable_pin connect $test_enable
    incr opened
}
puts "scan_swap: $opened leaf clock gates joined the test enable"

# Tie cells left without a load go.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_swap: $removed unloaded tie cells removed"
global_connect

write_db $flow_dir/3_scan.odb
