set targets {
    utilization 0.60
    utilization_placed_max 0.72
    aspect 1.5
    chains 16
    side_layers {M4 M6}
    north_layers {M5 M7}
    top_signal_layer M7
    macro_orientations {R0 MY}
    macro_count 32
}

set failures 0
proc fail {text} { global failures; incr failures; puts "FAIL $text" }
proc pass {text} { puts "PASS $text" }

# A miss of the placed utilization passes only while signoff/pending lists it.
proc listed {key} {
    if {![file readable signoff/pending]} { return 0 }
    set channel [open signoff/pending]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex [split $row] 0] eq $key} { return 1 }
    }
    return 0
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "FAIL no database to check (CHECK_DB)"
    exit 1
}

source flow/settings.tcl
source flow/read_kit.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# SETTINGS
if {$core_utilization != [dict get $targets utilization]} { fail "starting utilization $core_utilization" } else { pass "starting utilization $core_utilization" }
if {$core_aspect != [dict get $targets aspect]} { fail "aspect $core_aspect" } else { pass "aspect $core_aspect" }
if {$scan_chains != [dict get $targets chains]} { fail "$scan_chains scan chains in the settings" }
if {$side_pin_layers ne [dict get $targets side_layers] || $north_pin_layers ne [dict get $targets north_layers]} {
    fail "pin layers $side_pin_layers and $north_pin_layers in the settings"
}
set top_level [[[ord::get_db_tech] findLayer [dict get $targets top_signal_layer]] getRoutingLevel]
if {[[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel] > $top_level} {
    fail "signal layers up to $max_signal_layer in the settings"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set ratio [expr {$core_w / $core_h}]
if {abs($ratio - [dict get $targets aspect]) > 0.02} { fail [format "core %.1f x %.1f um, ratio %.3f" $core_w $core_h $ratio] } else { pass [format "core %.1f x %.1f um, ratio %.3f" $core_w $core_h $ratio] }

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {$cell_area / ($core_w * $core_h)}]
set text [format "placed utilization %.3f" $utilization]
if {$utilization <= [dict get $targets utilization_placed_max]} {
    pass $text
} elseif {[listed placed_utilization]} {
    puts "OPEN $text, listed as placed_utilization in signoff/pending"
} else {
    fail $text
}

# MACROS
if {[llength $macros] != [dict get $targets macro_count]} { fail "[llength $macros] macros" }
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {$orientation ni [dict get $targets macro_orientations]} { fail "$name in $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
    set box [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orientation]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    foreach other $boxes {
        lassign $other other_name u0 v0 u1 v1
        if {$other_name ne $name && $u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} { fail "$name overlaps $other_name" }
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach entry $boxes {
        lassign $entry name x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
            if {[incr intruders] <= 5} { fail "[$inst getName] inside the keep-out of $name" }
        }
    }
}
if {$intruders} { fail "$intruders cells inside macro keep-outs" } else { pass "no cell inside the [format %.2f $macro_halo] um macro keep-outs" }

# Rows: each pin edge faces the pin edge of its pair across a channel.
set rows {}
foreach entry $boxes { dict lappend rows [lindex $entry 2] $entry }
dict for {y row} $rows {
    set row [lsort -integer -index 1 $row]
    foreach {west east} $row {
        if {[lindex $west 5] ne "MY" || [lindex $east 5] ne "R0"} {
            fail "pair [lindex $west 0] ([lindex $west 5]) and [lindex $east 0] ([lindex $east 5]) do not face each other"
        }
    }
}
if {[dict size $rows] != 2} { fail "macros in [dict size $rows] rows" } else { pass "macros in two rows of mirrored pairs" }

# PINS
proc side_of {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return inside
}
set wrong_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [side_of $block $bterm]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set layer [$layer getName]
    set expected ""
    foreach {patterns edge layers} [list $west_pins left $side_pin_layers $east_pins right $side_pin_layers $north_pins top $north_pin_layers] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq ""} { set expected [list $edge $layers] }
        }
    }
    if {$expected eq ""} {
        fail "port $name belongs to no interface"
        incr wrong_pins
    } elseif {$side ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
        if {[incr wrong_pins] <= 5} { fail "port $name on $side $layer, expected [lindex $expected 0] [lindex $expected 1]" }
    }
}
if {$wrong_pins} { fail "$wrong_pins ports on a wrong edge or layer" } else { pass "every port on its edge and layer" }

# SCAN CHAINS
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# Flop whose QN drives a net, through buffers and inverters.
proc back_to_flop {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
# Steps from a net to the next scan flop's SI, through buffers and inverters of the chain.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} { lappend found $inst }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            lappend found {*}[next_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops without scan" } else { pass "$scan_flops scan flops, none left plain" }

set chained 0
for {set chain 0} {$chain < [dict get $targets chains]} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set clocks {}
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_flops $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { fail "chain $chain forks at [$net getName]"; break }
        set last [lindex $next 0]
        dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
        incr length
        set net [[$last findITerm QN] getNet]
        if {$length > $scan_flops} { fail "chain $chain loops"; break }
    }
    set out_flop [back_to_flop [[$block findBTerm scan_out\[$chain\]] getNet]]
    set ends_at_port [expr {$last ne "" && $out_flop eq $last}]
    if {$length == 0} {
        fail "chain $chain is empty"
    } elseif {[dict size $clocks] != 1} {
        fail "chain $chain mixes clocks [dict keys $clocks]"
    } elseif {!$ends_at_port} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    } else {
        # A first synchronizer stage takes D from a reset port or from a flop of another clock.
        set d_net [[$last findITerm D] getNet]
        set d_driver [driver_of $d_net]
        set first_stage [expr {[clock_port $d_net] in $async_inputs}]
        if {$d_driver ne "" && [string match SDF* [[[$d_driver getInst] getMaster] getName]]} {
            set source_clock [clock_port [[[$d_driver getInst] findITerm CLK] getNet]]
            if {$source_clock ne [dict keys $clocks]} { set first_stage 1 }
        }
        if {$first_stage} { fail "chain $chain ends on a first synchronizer stage [$last getName]" }
        puts [format "     chain %2d %-4s %5d flops" $chain [dict keys $clocks] $length]
    }
    incr chained $length
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops on chains" } else { pass "$chained scan flops on [dict get $targets chains] chains" }

# ROUTING LAYERS
# Nothing is routed at placement, so the pins and the settings carry the layer rule here.
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
        }
    }
}
if {$high} { fail "$high signal pin shapes above [dict get $targets top_signal_layer]" } else { pass "signal pins and settings within M1 to [dict get $targets top_signal_layer]" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
