proc stop_check {text} {
    puts "FAIL $text"
    exit 1
}

foreach name {CHECK_DB CHECK_OUT CHAINS_RPT CHECK_THREADS} {
    if {![info exists ::env($name)]} { stop_check "$name is not set" }
}
foreach name {CHECK_DB CHAINS_RPT} {
    if {![file readable $::env($name)]} { stop_check "cannot read $::env($name)" }
}

source flow/settings.tcl
set threads $::env(CHECK_THREADS)
source flow/read_kit.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# NETLIST
# Taps and fillers carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/gadag_rdm_scan.v

# CHAIN TRACE
# Each chain is walked back from scan_out to scan_in through buffers, inverters and the flops'
# SI to QN, so the length and the inversion are those of the written netlist.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port of a flop, and whether a clock gate on the way has its test enable tied low.
proc clock_port {net} {
    set tied 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $tied] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set test_driver [driver_of [[$inst findITerm SE] getNet]]
            if {$test_driver ne "" && [string match TIELO* [[[$test_driver getInst] getMaster] getName]]} { set tied 1 }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set traced {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop_check "scan_out\[$chain\] is not connected" }
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    set inverters 0
    set clocks {}
    set gated 0
    set steps 0
    while {1} {
        if {[incr steps] > 100000} { stop_check "chain $chain does not end" }
        set ports [lmap b [$net getBTerms] { $b getName }]
        if {"scan_in\[$chain\]" in $ports} break
        set driver [driver_of $net]
        if {$driver eq ""} { stop_check "chain $chain breaks at net [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$driver getMTerm] getName] ne "QN"} { stop_check "chain $chain leaves $master by [[$driver getMTerm] getName]" }
            lappend flops [$inst getName]
            incr inversions
            lassign [clock_port [[$inst findITerm CLK] getNet]] clock tied
            dict incr clocks $clock
            incr gated $tied
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            incr inverters
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            stop_check "chain $chain passes $master ([$inst getName])"
        }
        if {$net eq "NULL"} { stop_check "chain $chain has an open input at [$inst getName]" }
    }
    if {[dict size $clocks] != 1} { stop_check "chain $chain mixes clocks: $clocks" }
    set flops [lreverse $flops]
    dict set traced $chain [list [lindex [dict keys $clocks] 0] [llength $flops] [expr {$inversions % 2}] $inverters $gated [lindex $flops 0] [lindex $flops end]]
}

# AGAINST THE CHAIN REPORT
set report [open $::env(CHAINS_RPT)]
set listed {}
foreach line [split [read $report] \n] {
    if {[regexp {^first synchronizer stages} $line] || [string trim $line] eq ""} continue
    if {![regexp {^chain +([0-9]+) +(\S+) +([0-9]+) flops, first (\S+), last (\S+)$} $line -> chain clock count first last]} {
        stop_check "unparsed line in the chain report: $line"
    }
    dict set listed $chain [list $clock $count $first $last]
}
close $report

set failures 0
if {[dict size $listed] != $scan_chains} {
    puts "FAIL the chain report lists [dict size $listed] chains, not $scan_chains"
    incr failures
}
set table [open $out_dir/chains.txt w]
dict for {chain entry} $traced {
    lassign $entry clock length inversion inverters gated first last
    puts [format "chain %2d %-4s %5d flops, inversion %d, %d inverters, %d flops behind a gate with its test enable tied low" \
        $chain $clock $length $inversion $inverters $gated]
    puts $table "$chain [expr {$clock eq "pclk" ? 1 : 0}] $length $inversion"
    if {![dict exists $listed $chain]} {
        puts "FAIL chain $chain is not in the chain report"
        incr failures
        continue
    }
    lassign [dict get $listed $chain] listed_clock listed_count listed_first listed_last
    if {$clock ne $listed_clock || $length != $listed_count || $first ne $listed_first || $last ne $listed_last} {
        puts "FAIL chain $chain traced as $clock $length flops $first .. $last, reported as $listed_clock $listed_count flops $listed_first .. $listed_last"
        incr failures
    }
}
close $table
if {$failures} { exit 1 }
puts "scan_netlist: [dict size $traced] chains traced and matching the chain report"
