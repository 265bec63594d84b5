# Pad order check

read_db $::env(PLACE_DIR)/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Read the pin table of the guide to ports and registers. It lists each side's pins west to east
# on the north and south sides and north to south on the east and west sides, with buses from
# their first index to their last.
set plan [dict create north {} south {} east {} west {}]
set handle [open doc/interface.rst]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -exact $lines Pins]
set end [lsearch -exact -start [expr {$start + 1}] $lines Modes]
set pin ""
foreach line [lrange $lines $start $end] {
    if {[regexp {^\s+\* - ``([^`]+)``$} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s+- (West|East|North|South)$} $line -> side]} {
        set side [string tolower $side]
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> base first last]} {
            set step [expr {$first > $last ? -1 : 1}]
            for {set index $first} {$index != $last + $step} {incr index $step} {
                dict lappend plan $side "$base\[$index\]"
            }
        } else {
            dict lappend plan $side $pin
        }
        set pin ""
    } else {
        set pin ""
    }
}
puts "Pin table: [join [lmap side {north east south west} {format "%s %d" $side [llength [dict get $plan $side]]}] {, }] signal pads"

# Side of a pad, by the die edge nearest its centre
proc side {box} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Name each pad of the ring by its port, or by its supply
set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set layout [dict create north {} south {} east {} west {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    if {[dict exists $supply_names $master]} {
        set name [dict get $supply_names $master]
    } else {
        set name ""
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
            }
        }
        if {$name eq ""} {
            set name "[$inst getName] unconnected"
        }
    }
    set box [$inst getBBox]
    set side [side $box]
    if {$side in {north south}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    dict lappend layout $side [list $along $name]
}

# Put each side in the pin table's direction and write the pad order
set order_file $::env(PLACE_DIR)/pad_order.txt
set report [open $order_file w]
puts $report [format "%-6s %5s %-16s %10s" Side Pad Pin "Centre um"]
foreach side {north east south west} {
    set pads [lsort -real -index 0 [dict get $layout $side]]
    if {$side in {east west}} {
        set pads [lreverse $pads]
    }
    dict set layout $side $pads
    set index 0
    foreach pad $pads {
        incr index
        puts $report [format "%-6s %5d %-16s %10.1f" $side $index [lindex $pad 1] [lindex $pad 0]]
    }
}
close $report
puts "Pad order written to $order_file"

foreach side {north east south west} {
    set names [lmap pad [dict get $layout $side] {lindex $pad 1}]
    puts "$side: [join $names { }]"

    # Signal pads in the pin table's order
    set signals {}
    foreach name $names {
        if {$name ni {VDD VSS IOVDD IOVSS}} {
            lappend signals $name
        }
    }
    result "$side pad order" [expr {$signals eq [dict get $plan $side]}] \
        "[llength $signals] signal pads, pin table [join [dict get $plan $side] { }]"

    # Core supplies as neighbouring VDD and VSS pairs
    set pairs {}
    set single 0
    for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        set next [lindex $names [expr {$index + 1}]]
        if {[lsort [list $name $next]] eq {VDD VSS}} {
            lappend pairs [expr {$index + 0.5}]
            incr index
        } elseif {$name in {VDD VSS}} {
            incr single
        }
    }
    set want [expr {$side in {north south} ? 2 : 1}]
    result "$side supply pairs" [expr {[llength $pairs] == $want && $single == 0}] \
        "[llength $pairs] VDD and VSS pairs at pads [lmap pair $pairs {expr {$pair + 1}}], $single unpaired, $want planned"

    # One pair at the middle of the east and west sides, within one pad
    if {$side in {east west} && [llength $pairs] == 1} {
        set middle [expr {([llength $names] - 1) / 2.0}]
        result "$side supply pair at mid-side" [expr {abs([lindex $pairs 0] - $middle) <= 1.0}] \
            "pair centre at pad [expr {[lindex $pairs 0] + 1}] of [llength $names]"
    }

    # North and south pairs apart from each other
    if {$side in {north south} && [llength $pairs] == 2} {
        result "$side supply pairs apart" [expr {[lindex $pairs 1] - [lindex $pairs 0] > 2.0}] \
            "pairs at pads [lmap pair $pairs {expr {$pair + 1}}]"
    }
}

if {$failures > 0} {
    error "$failures pad order checks failed"
}
puts "All pad order checks passed"
