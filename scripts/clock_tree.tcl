source flow/settings.tcl
source flow/read_kit.tcl
read_db $::env(CLOCK_DB)
source flow/timing_setup.tcl

# A built tree shows as a clock port that drives a few buffers instead of the registers.
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction==input"]]
if {$root_loads > 8} {
    puts "FAIL no clock tree in $::env(CLOCK_DB): clk drives $root_loads pins"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUPS OF CLOCK PINS
# Port registers are the first registers behind each input port and the last ones before each
# output port of the core clock's interfaces. The macros' clock pins and all clk registers follow.
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        set instance [get_property $pin instance]
        foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"] {
            dict set clocks [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $clocks]
}

proc input_registers {patterns} {
    set ends [get_fanout -from [get_ports $patterns] -endpoints_only]
    return [register_clocks [lsearch -all -inline -not -exact $ends {}]]
}

proc output_registers {patterns} {
    set starts {}
    foreach start [get_fanin -to [get_ports $patterns] -startpoints_only] {
        if {![get_property $start is_port]} { lappend starts $start }
    }
    return [register_clocks $starts]
}

set macro_pins {}
foreach instance [get_cells -hierarchical *u_sram.u_macro] {
    foreach name $macro_clock_pins {
        lappend macro_pins [get_pins [get_full_name $instance]/$name]
    }
}

set clk_registers {}
foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock==1"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] >= 0} { lappend clk_registers $pin }
}

set groups [list \
    "west input registers"    [input_registers {in_valid in_lane_valid* in_soft*}] \
    "west output registers"   [output_registers {in_ready}] \
    "east input registers"    [input_registers {dec_req_* dec_cb_ready dec_free_*}] \
    "east output registers"   [output_registers {dec_req_ready dec_rsp_* dec_cb_valid dec_cb_buf* dec_cb_tag* dec_cb_index* dec_cb_seq*}] \
    "macro clock pins"        $macro_pins \
    "all clk registers"       $clk_registers]

# LATENCY
# The latest rising arrival at each clock pin, slow corner with late derates, from the clk port.
puts [format "%-24s %7s %9s %9s %9s" group pins "min ps" "max ps" "spread ps"]
set failed 0
set port_min 1e9
set port_max -1e9
foreach {name pins} $groups {
    if {![llength $pins]} {
        puts "FAIL $name: no clock pins found"
        set failed 1
        continue
    }
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL [get_full_name $pin]: no clock arrival"
            set failed 1
            continue
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    if {[string match "*registers" $name] && $name ne "all clk registers"} {
        set port_min [expr {min($port_min, $low)}]
        set port_max [expr {max($port_max, $high)}]
    }
    puts [format "%-24s %7d %9.1f %9.1f %9.1f" $name [llength $pins] $low $high [expr {$high - $low}]]
}
puts [format "%-24s %7s %9.1f %9.1f %9.1f" "port registers together" "" $port_min $port_max [expr {$port_max - $port_min}]]

# MACROS AGAINST THEIR BANKS
# Each macro should clock no later than the earliest flop of its bank pipeline (design review R11).
set bank_first {}
foreach pin $clk_registers {
    set name [get_full_name $pin]
    if {[regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} {
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $bank_first $bank] || $arrival < [dict get $bank_first $bank]} {
            dict set bank_first $bank $arrival
        }
    }
}
set worst_lead 1e9
set worst_bank {}
foreach pin $macro_pins {
    regexp {^g_bank\[([0-9]+)\]\.} [get_full_name $pin] -> bank
    if {![dict exists $bank_first $bank]} {
        puts "FAIL bank $bank: no flops found beside its macro"
        set failed 1
        continue
    }
    set lead [expr {[dict get $bank_first $bank] - [get_property $pin arrival_max_rise]}]
    if {$lead < $worst_lead} { set worst_lead $lead; set worst_bank $bank }
}
puts [format "macro lead over its bank's earliest flop: at least %.1f ps (bank %s)" $worst_lead $worst_bank]

if {$failed} { exit 1 }
puts "clock tree report PASS"
