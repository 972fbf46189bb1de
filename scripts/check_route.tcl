# usage: tclsh check_route.tcl KEY REPORT PENDING
# Counts the markers of a routing report (global routing overflow or detailed routing violations,
# one "violation type" line each). None passes, and markers pass only while KEY stands in PENDING.
# An open (a pin that its net's wire doesn't reach) fails whether KEY is listed or not.
lassign $argv key report pending

if {$key eq "" || ![file readable $report]} {
    puts "FAIL cannot read report '$report' for $key"
    exit 1
}
set count 0
set type ""
set open_nets {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        incr count
        if {$type eq "Open"} {
            lappend open_nets "(no net named)"
        }
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        if {$type eq "Open"} {
            set open_nets [lreplace $open_nets end end $sources]
        }
    } elseif {![regexp {^\s+(comment:|bbox =)} $line]} {
        puts "FAIL unexpected line in $report: [string range $line 0 120]"
        exit 1
    }
}
close $channel

if {[llength $open_nets] > 0} {
    puts "FAIL $key: [llength $open_nets] open markers in $report: [join [lrange $open_nets 0 9] {, }]"
    exit 1
}

set listed 0
if {[file readable $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        if {[regexp "^$key\\s" $line]} {
            set listed 1
        }
    }
    close $channel
}

if {$count == 0} {
    puts "PASS $key: no markers in $report"
    exit 0
}
if {$listed} {
    puts "OPEN $key: $count markers in $report, listed in $pending"
    exit 0
}
puts "FAIL $key: $count markers in $report, not listed in $pending"
exit 1
