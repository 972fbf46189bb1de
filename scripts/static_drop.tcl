source scripts/power_setup.tcl

set out $::env(DROP_OUT)
file mkdir $out
set macro_mw $::env(DROP_MACRO_MW)
set limit $::env(DROP_LIMIT)
set supply 0.7

# WORKLOAD
set annotated {}
lassign [annotate $::env(POWER_FULL_SAIF)] cycles register_hits input_hits macro_hits
set share [expr {double($register_hits + $input_hits) / ($register_count + [llength $data_inputs])}]
puts [format "workload: %.0f cycles of clk, %.1f%% of register outputs and data inputs annotated" $cycles [expr {100.0 * $share}]]
if {$share < $::env(POWER_ANNOTATION_FLOOR)} { error "only [format %.1f [expr {100.0 * $share}]]% of the workload annotated" }

# MACROS
# The drop target takes each macro at a fixed power in place of its view's own.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}]
    incr macro_count
}
if {$macro_count != 32} { error "expected 32 macros, found $macro_count" }

# TOP LAYERS
# The kit's layer values stop at M7, so M8 and M9 take theirs from its extraction rules.
set rules [open $platform/rcx_patterns.rules]
set text [read $rules]
close $rules
foreach layer {8 9} {
    if {![regexp "Metal $layer RESOVER 0\nDIST count \\d+ width \\S+\n\\S+ \\S+ \\S+ (\\S+)" $text -> resistance]} {
        error "no resistance of M$layer in $platform/rcx_patterns.rules"
    }
    set_layer_rc -layer M$layer -resistance $resistance
    puts "M$layer resistance $resistance per um"
}

# FEED POINTS
# The bump sites over the block, as sign-off's configuration lists them.
set bumps [open $::env(DROP_BUMPS)]
set text [read $bumps]
close $bumps
set failures {}
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> entries]} { error "no sources of $net in $::env(DROP_BUMPS)" }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $entries]
    if {![llength $points]} { error "no M9 points of $net in $::env(DROP_BUMPS)" }
    set vsrc [open $out/$net.vsrc w]
    foreach {all x y} $points {
        puts $vsrc "$x, $y, 1.0, [expr {$net eq {VDD} ? $supply : 0.0}]"
    }
    close $vsrc
    puts "$net: [expr {[llength $points] / 3}] feed points"

    # DROP
    file delete $out/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
    if {![file exists $out/$net.voltage.csv]} { error "no voltage file for $net" }

    set csv [open $out/$net.voltage.csv]
    gets $csv header
    set worst 0.0
    set where ""
    set count 0
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { error "$out/$net.voltage.csv: line not understood: $line" }
        lassign $fields instance terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop; set where "$instance ($x, $y)" }
        incr count
    }
    close $csv
    if {!$count} { error "$out/$net.voltage.csv holds no pins" }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "%s: worst drop %.1f mV (%.2f%%) at %s over %d pins, each macro at %s mW, limit %.1f%%" \
              $net [expr {1e3 * $worst}] $percent $where $count $macro_mw [expr {100.0 * $limit}]]
    if {$percent > 100.0 * $limit} { lappend failures [format "%s drop %.2f%%" $net $percent] }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "static drop FAIL"
    exit 1
}
puts "static drop PASS"
