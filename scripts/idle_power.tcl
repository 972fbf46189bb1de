source scripts/power_setup.tcl

# Clock pin of the first register behind each branch gate, to show what the tree carries.
set branch_sinks {}
foreach gate $branch_gates {
    set key [get_name $gate]
    if {![dict exists $first_behind $key]} continue
    set sink [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [dict get $first_behind $key]]] \
                  -filter "is_register_clock==1"]
    lappend branch_sinks [get_name $gate] $sink
}

# POWER OF ONE RUN
# Standard cells are the total less the macro and pad groups. The JSON report is read back, so
# that a run without its report fails.
proc run_power {run file} {
    global register_count data_inputs branch_sinks out
    lassign [annotate $file] cycles register_hits input_hits macro_hits
    set share [expr {double($register_hits + $input_hits) / ($register_count + [llength $data_inputs])}]
    puts [format "%s: %.0f cycles of clk, %d of %d register outputs and %d of %d data inputs annotated (%.1f%%), %d macro outputs" \
              $run $cycles $register_hits $register_count $input_hits [llength $data_inputs] [expr {100.0 * $share}] $macro_hits]
    report_activity_annotation

    foreach {gate sink} $branch_sinks {
        set clock_rate [lindex [get_property [get_pins [pin_name $gate CLK]] activity] 0]
        set gate_activity [get_property [get_pins [pin_name $gate GCLK]] activity]
        set sink_activity [get_property $sink activity]
        puts [format "%s: branch %-28s %.2f of the clock rate at the gate, %.2f at %s (%s)" $run $gate \
                  [expr {[lindex $gate_activity 0] / $clock_rate}] [expr {[lindex $sink_activity 0] / $clock_rate}] \
                  [get_full_name $sink] [lindex $sink_activity 2]]
    }

    set report $out/$run.power.json
    file delete $report
    report_power -format json -digits 4 > $report
    report_power -digits 4 > $out/$run.power.rpt
    if {![file exists $report]} { error "no power report for $run" }

    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach group {Total Macro Pad Clock} {
        foreach kind {internal switching leakage total} {
            if {![regexp "\"$group\": \{\[^\}\]*\"$kind\": (\[-+0-9.eE\]+)" $text -> value($group,$kind)]} {
                error "$report: no $kind power of $group"
            }
        }
    }
    set cells {}
    foreach kind {internal switching leakage} {
        lappend cells [expr {1e3 * ($value(Total,$kind) - $value(Macro,$kind) - $value(Pad,$kind))}]
    }
    return [list $share [expr {1e3 * $value(Clock,total)}] {*}$cells]
}

set out $::env(POWER_OUT)
file mkdir $out
set annotated {}
set limit $::env(POWER_LIMIT)
set floor $::env(POWER_ANNOTATION_FLOOR)

set result(full) [run_power full $::env(POWER_FULL_SAIF)]
set result(idle) [run_power idle $::env(POWER_IDLE_SAIF)]

# RESULT
set failures {}
puts [format "%-5s %10s %10s %10s %10s %10s %10s" run internal switching leakage cells clock annotated]
foreach run {full idle} {
    lassign $result($run) share clock internal switching leakage
    set cells($run) [expr {$internal + $switching + $leakage}]
    puts [format "%-5s %7.3f mW %7.3f mW %7.3f mW %7.3f mW %7.3f mW %9.1f%%" $run $internal $switching $leakage \
              $cells($run) $clock [expr {100.0 * $share}]]
    if {$share < $floor} {
        lappend failures [format "%s run: %.1f%% of register outputs and data inputs annotated, floor %.1f%%" \
                              $run [expr {100.0 * $share}] [expr {100.0 * $floor}]]
    }
}
puts "database $database, clocks [expr {$clock_tree ? {propagated through the tree} : {ideal}}], corner $power_corner, parasitics estimated from placement"

if {$cells(full) > 0} {
    set ratio [expr {$cells(idle) / $cells(full)}]
    puts [format "idle %.3f mW, full %.3f mW, ratio %.1f%%, limit %.1f%%" $cells(idle) $cells(full) \
              [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
    if {$ratio > $limit} { lappend failures [format "idle over full is %.1f%%" [expr {100.0 * $ratio}]] }
} else {
    lappend failures "the full run has no standard-cell power"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "idle power FAIL"
    exit 1
}
puts "idle power PASS"
