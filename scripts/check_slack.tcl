# usage: tclsh check_slack.tcl SUMMARY PENDING SETUP_KEY ?HOLD_KEY?
# Negative setup slack (and hold slack, with HOLD_KEY) passes only while its key stands in PENDING,
# as does a summary that holds no slack because extraction refused the layout.
lassign $argv report pending setup_key hold_key

if {![file readable $report] || $setup_key eq ""} {
    puts "FAIL cannot read $report"
    exit 1
}
set figures {}
set refusal ""
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^extraction refused: (.*)$} [string trim $line] -> reason]} {
        set refusal $reason
    }
    if {[regexp {^wns max (-?[0-9.]+)$} [string trim $line] -> value]} {
        dict set figures setup $value
    }
    if {[regexp {^worst slack min (-?[0-9.]+)$} [string trim $line] -> value]} {
        dict set figures hold $value
    }
}
close $channel

set listed {}
if {[file readable $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $channel
}

set checks [list setup $setup_key]
if {$hold_key ne ""} {
    lappend checks hold $hold_key
}
set failed 0
foreach {kind key} $checks {
    if {![dict exists $figures $kind]} {
        if {$refusal ne "" && $key in $listed} {
            puts "OPEN no $kind slack, since extraction refused the layout ($refusal); listed as $key in $pending"
        } elseif {$refusal ne ""} {
            puts "FAIL no $kind slack, since extraction refused the layout ($refusal); not listed in $pending"
            set failed 1
        } else {
            puts "FAIL no $kind slack line in $report"
            set failed 1
        }
        continue
    }
    set slack [dict get $figures $kind]
    if {$slack >= 0} {
        puts "PASS $kind slack $slack ps"
    } elseif {$key in $listed} {
        puts "OPEN $kind slack $slack ps, listed as $key in $pending"
    } else {
        puts "FAIL $kind slack $slack ps, not listed in $pending"
        set failed 1
    }
}
exit $failed
