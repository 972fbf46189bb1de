proc fail {text} {
    puts stderr "drop_outputs: $text"
    exit 1
}

if {[llength $argv] < 3} { fail "usage: tclsh tools/drop_outputs.tcl NETLIST OUT PORT.." }
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# PORT LIST
set head_start [string first "module " $text]
if {$head_start < 0} { fail "no module in $source" }
set head_end [string first ");" $text $head_start]
if {$head_end < 0} { fail "no end of the port list in $source" }
set head [string range $text $head_start $head_end]
set open_paren [string first "(" $head]
set names [split [string map [list "\n" " " "\t" " "] [string range $head [expr {$open_paren + 1}] end-1]] ,]
set kept {}
foreach name $names {
    set name [string trim $name]
    if {$name ni $ports} { lappend kept $name }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
    fail "not every one of $ports is a port of the top"
}
set new_head "[string range $head 0 $open_paren][join $kept {, }])"

# DECLARATIONS
# Each output becomes a wire, so its drivers and any pins on its net stay valid.
set body [string range $text [expr {$head_end + 1}] end]
foreach port $ports {
    set pattern "\n(\[ \t\]*)output(\[ \t\]+\\\[\[^\]\]*\\\])?\[ \t\]+[string map {\[ \\\[ \] \\\]} $port]\[ \t\]*;"
    set count [regsub -all $pattern $body "\n\\1wire\\2 $port;" body]
    if {$count != 1} { fail "found $count output declarations of $port" }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$head_start - 1}]]$new_head$body"
close $channel
puts "drop_outputs: [join $ports { }] taken off $source"
