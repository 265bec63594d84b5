# Floorplan and scan check of the placed design

source flow/config.tcl
lassign $outline($::env(LEVEL)) outline_width outline_height
read_db $::env(PLACE_DIR)/4_place.odb
source flow/pad_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]

# Flow settings against the floorplan and scan targets
result "settings" [expr {$memory_halo >= 10.0 && $scan_chains == 4}] \
    "memory halo $memory_halo um, $scan_chains scan chains"

# Frozen outline: the level's core and die as at its first floorplan, die area within its goal
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
result "outline" [expr {abs($core_width - $outline_width) < 0.01 && abs($core_height - $outline_height) < 0.01 && $die_area <= $die_area_goal}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" $core_width $core_height \
        [microns [$die dx]] [microns [$die dy]] $die_area]

# Square core, within one row
result "square core" [expr {abs($core_width - $core_height) <= 3.78}] \
    [format "%.2f x %.2f um" $core_width $core_height]

# Utilization of cells and memories over the frozen core, 53% at the freeze and what later changes add
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result "utilization" [expr {$utilization >= 50.0 && $utilization <= 58.0}] \
    [format "%.1f%% (cells %.0f um2, memories %.0f um2)" $utilization $cell_area $macro_area]

# Memories: R0 or MX, inside the core, supply pins upright
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
result "memory orientation" [expr {[llength $bad] == 0}] "[llength $macros] memories $bad"

# Memory pins face their channels: spectral memories and even tap banks face down, odd tap banks
# and the receive capture pair face up, the send capture pair faces down
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set want R0
    if {[string match *CAP_RX_* $name]} {
        set want MX
    }
    if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane] && $lane % 2 == 1} {
        set want MX
    }
    if {[string match *PREV* $name] && [microns [[$inst getBBox] yMax]] < [microns [$core yMax]] - 1.0} {
        set want MX
    }
    if {[$inst getOrient] ne $want} {
        lappend bad "$name [$inst getOrient], not $want"
    }
}
result "memory pin sides" [expr {[llength $bad] == 0}] $bad

# Tap banks on the spine: even lanes above it and odd lanes below, lanes 0 and 1 in the west
# column and lanes 2 and 3 in the east column
set banks {}
foreach inst $macros {
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set banks $lane $inst
    }
}
set bad {}
dict for {lane inst} $banks {
    set box [$inst getBBox]
    set column [expr {$lane / 2}]
    set above [expr {$lane % 2 == 0}]
    dict for {other other_inst} $banks {
        set other_box [$other_inst getBBox]
        if {$other / 2 == $column && $other % 2 != $lane % 2} {
            if {[$box xMin] != [$other_box xMin]} {
                lappend bad "lane $lane and lane $other not in one column"
            }
            if {$above && [$box yMin] <= [$other_box yMax]} {
                lappend bad "lane $lane not above lane $other"
            }
        }
        if {$other / 2 > $column && [$other_box xMin] <= [$box xMax]} {
            lappend bad "lane $other not east of lane $lane"
        }
        if {$other % 2 == $lane % 2 && [$box yMin] != [$other_box yMin]} {
            lappend bad "lane $lane and lane $other not in one row"
        }
    }
}
result "tap banks" [expr {[dict size $banks] >= 2 && [llength $bad] == 0}] \
    "[dict size $banks] banks [lsort -unique $bad]"

# Keep-outs: no cell within the halo of a memory
set halo [expr {int($memory_halo * $dbu) - 1}]
set bad 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr bad
        }
    }
}
result "memory keep-outs" [expr {$bad == 0}] "$bad cells within $memory_halo um of a memory"

# Pad sides of the pin table, and supply pads per side
proc side {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set ports {
    west {adc_clk adc_data}
    east {dac_clk dac_data}
    north {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso}
    south {scan_in scan_out scan_en test_mode mute irq}
}
set bad {}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name ""]
    set want ""
    dict for {wanted names} $ports {
        if {$base in $names} {
            set want $wanted
        }
    }
    set got [side [[core_pin $name] getInst]]
    if {$got ne $want} {
        lappend bad "$name $got"
    }
    incr signals
}
set supplies {}
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict incr supplies "[side $inst] [string range $kind 12 end]"
    }
}
set want_supplies {
    {north Vdd} 2 {north Vss} 2 {south Vdd} 2 {south Vss} 2 {east Vdd} 1 {east Vss} 1
    {west Vdd} 1 {west Vss} 1 {north IOVdd} 1 {north IOVss} 1 {south IOVdd} 1 {south IOVss} 1
    {east IOVdd} 1 {east IOVss} 1 {west IOVdd} 1 {west IOVss} 1
}
dict for {key count} $want_supplies {
    if {![dict exists $supplies $key] || [dict get $supplies $key] != $count} {
        lappend bad "$key pads"
    }
}
result "pad sides" [expr {$signals == 44 && [llength $bad] == 0}] "$signals signal pads $bad"

# Routing layers: signals up to Metal5, supply wires on Metal5 only over memories
set layers_set [regexp {^Metal\d-Metal5$} $signal_layers]
set stray 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL" || [[$wire getTechLayer] getName] ne "Metal5"} {
                continue
            }
            set over 0
            foreach macro $macros {
                set box [$macro getBBox]
                if {[$wire xMin] >= [$box xMin] - $halo && [$wire xMax] <= [$box xMax] + $halo
                    && [$wire yMin] >= [$box yMin] - $halo && [$wire yMax] <= [$box yMax] + $halo} {
                    set over 1
                }
            }
            if {!$over} {
                incr stray
            }
        }
    }
}
result "routing layers" [expr {$layers_set && $stray == 0}] \
    "signal layers $signal_layers, $stray Metal5 supply wires off the memories"

# Scan chains: every flop a scan flop, four chains from scan_in to scan_out within one flop of
# each other, falling-edge flops first, no chain ending on a synchronizer's first stage
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbp} $kind]} {
        incr plain
    }
    if {[regexp {^sg13g2_sdfrbp} $kind]} {
        incr scan_flops
    }
}
result "scan flops" [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"

# Find the scan flop that a net feeds, through repair buffers, inverters and delay cells
proc scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [scan_sink [$out getNet]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

# Tell whether a net comes from the test mode pad through buffers alone
proc from_test_mode {net} {
    set pad_net [[core_pin test_mode] getNet]
    while {$net ne "NULL" && $net ne $pad_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    expr {$net eq $pad_net}
}

# Follow a net through repair buffers, inverters, delay cells and the output gate that test mode
# opens to the given net, if it gets there
proc buffered_end {net target} {
    if {$net eq "NULL" || $net eq $target} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set test_gate [expr {[string match sg13g2_and2_* $master] && [[$iterm getMTerm] getName] eq "A"
                             && [from_test_mode [[$inst findITerm B] getNet]]}]
        if {[$iterm isInputSignal] && ($test_gate || [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master])} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [buffered_end [$out getNet] $target] eq $target} {
                    return $target
                }
            }
        }
    }
    return $net
}

set lengths {}
set bad {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[core_pin "scan_in\[$chain\]"] getNet]
    set out_pin [core_pin "scan_out\[$chain\]"]
    set length 0
    set last ""
    set rising_seen 0
    while {$net ne "NULL" && $net ne [$out_pin getNet]} {
        set next [scan_sink $net]
        if {$next eq ""} {
            break
        }
        set clock_net [[$next findITerm CLK] getNet]
        set inverted 0
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
                set inverted 1
            }
        }
        if {$inverted && $rising_seen} {
            lappend bad "chain $chain has a falling-edge flop after a rising one"
        }
        if {!$inverted} {
            set rising_seen 1
        }
        set last $next
        set net [[$next findITerm Q] getNet]
        incr length
    }
    set net [buffered_end $net [$out_pin getNet]]
    if {$net eq "NULL" || $net ne [$out_pin getNet]} {
        lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *u_stage1 [$last getName]]} {
        lappend bad "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr visited $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "scan chains" [expr {$spread <= 1 && $visited == $scan_flops && [llength $bad] == 0}] \
    "lengths $lengths of $scan_flops flops $bad"

if {$failures > 0} {
    error "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
