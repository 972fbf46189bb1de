source flow/settings.tcl
set_thread_count 4

# KIT AT THE POWER CORNER
# Power is taken at the typical corner of the Vt libraries that the flow times at the slow one.
set power_corner "TT, 0.7 V, 25 C"
set typical_libs {}
foreach vt $vts {
    foreach group {AO_VT_TT_nldm_211120.lib.gz INVBUF_VT_TT_nldm_220122.lib.gz OA_VT_TT_nldm_211120.lib.gz
                   SIMPLE_VT_TT_nldm_211120.lib.gz SEQ_VT_TT_nldm_220123.lib} {
        lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
    }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $typical_libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# DATABASE
set database $::env(POWER_DB)
read_db $database

# A built tree shows as a clock port that drives a few buffers instead of the registers.
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction==input"]]
set clock_tree [expr {$root_loads <= 8}]
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FUNC)
if {$clock_tree} { set_propagated_clock [all_clocks] }

source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY FILES
# One INSTANCE level for each scope, generate blocks included. Any other line fails the read,
# so that a cut or foreign file never passes.
proc read_activity {file scope} {
    set channel [open $file]
    set levels {}
    set path {}
    set duration 0
    set nets [dict create]
    set prefix "$scope/"
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)( \(IG \d+\))?\)$} $line -> net high toggles]} {
            set name [string map {\\ {}} [join [concat $path [list $net]] /]]
            if {[string first $prefix $name] == 0} {
                dict set nets [string range $name [string length $prefix] end] [list $high $toggles]
            }
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
            lappend levels instance
            lappend path $instance
        } elseif {$line in {"(SAIFILE" "(NET"}} {
            lappend levels other
        } elseif {$line eq ")"} {
            if {[lindex $levels end] eq "instance"} { set path [lrange $path 0 end-1] }
            set levels [lrange $levels 0 end-1]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
        } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DATE|VENDOR|DIVIDER|TIMESCALE)\M} $line]} {
        } elseif {$line ne ""} {
            close $channel
            error "$file:$line_number: line not understood: $line"
        }
    }
    close $channel
    if {[llength $levels]} { error "$file: ends inside a block" }
    if {$duration <= 0} { error "$file: no duration" }
    if {![dict size $nets]} { error "$file: nothing under $scope" }
    return [list $duration $nets]
}

proc pin_name {instance pin} {
    return [string map {[ \\[ ] \\]} "$instance/$pin"]
}

# REGISTER RECORD
# Synthesis keeps each register's name and records the pin that carries it and its polarity.
# Generate scopes are joined with dots there and in the netlist, and with slashes in the SAIF.
set registers {}
set first_behind [dict create]
set channel [open $::env(POWER_REGISTERS)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line "\t"] source fate instance pin polarity detail
    if {$fate ne "kept"} continue
    set instance [string map {/ .} $instance]
    lappend registers [string map {. /} $source] $instance $pin [expr {$polarity eq "inverted"}]
    if {[regexp {^behind the clock gate (\S+)$} $detail -> gate]} {
        set gate [string map {/ .} $gate]
        if {![dict exists $first_behind $gate]} { dict set first_behind $gate $instance }
    }
}
close $channel
if {![llength $registers]} { error "no kept registers in $::env(POWER_REGISTERS)" }

# SOURCES OF ACTIVITY
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [string map {\\ {}} [$inst getName]] }
}
set register_count 0
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_name $cell] ni $macros} { incr register_count }
}
set data_inputs [all_inputs -no_clocks]
set branch_gates [get_cells -quiet *u_cell]
if {![llength $branch_gates]} { error "no branch clock gates in $database" }

# ANNOTATION
# Register outputs, data inputs and macro outputs are set from the run, in transitions per cycle
# of clk, and the power analysis propagates them through the logic. The branch gates' outputs are
# set from the clk_out of their wrapper as well. Before the tree is built, each branch is one
# unbuffered net with a slew of several ns, and the analysis then caps the rate that it derives
# from the gate's enable far below the clock.
proc set_activity {target high toggles duration cycles} {
    set_power_activity -pins $target -activity [expr {$toggles / $cycles}] \
        -duty [expr {double($high) / $duration}] -clock clk
}

proc annotate {file} {
    global registers data_inputs branch_gates macros annotated
    lassign [read_activity $file $::env(POWER_SCOPE)] duration nets
    if {![dict exists $nets clk]} { error "$file: no clk" }
    set cycles [expr {[lindex [dict get $nets clk] 1] / 2.0}]
    if {$cycles < 100} { error "$file: only $cycles cycles of clk" }

    if {[llength $annotated]} { unset_power_activity -pins $annotated }
    set annotated {}
    set register_hits 0
    set input_hits 0
    set macro_hits 0

    foreach {key instance pin inverted} $registers {
        if {![dict exists $nets $key]} continue
        set target [get_pins -quiet [pin_name $instance $pin]]
        if {$target eq ""} continue
        lassign [dict get $nets $key] high toggles
        if {$inverted} { set high [expr {$duration - $high}] }
        set_activity $target $high $toggles $duration $cycles
        lappend annotated $target
        incr register_hits
    }

    foreach port $data_inputs {
        set key [get_name $port]
        if {![dict exists $nets $key]} continue
        lassign [dict get $nets $key] high toggles
        set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] \
            -duty [expr {double($high) / $duration}] -clock clk
        incr input_hits
    }

    foreach macro $macros {
        foreach target [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $macro]] -filter "direction==output"] {
            set key [string map {. /} [get_full_name $target]]
            if {![dict exists $nets $key]} continue
            lassign [dict get $nets $key] high toggles
            set_activity $target $high $toggles $duration $cycles
            lappend annotated $target
            incr macro_hits
        }
    }

    foreach gate $branch_gates {
        set key "[string map {. /} [regsub {\.u_cell$} [get_name $gate] {}]]/clk_out"
        if {![dict exists $nets $key]} { error "$file: no $key for branch gate [get_name $gate]" }
        set target [get_pins [pin_name [get_name $gate] GCLK]]
        lassign [dict get $nets $key] high toggles
        set_activity $target $high $toggles $duration $cycles
        lappend annotated $target
    }

    return [list $cycles $register_hits $input_hits $macro_hits]
}
