# Static IR drop and current density of the core supplies

source tests/power/load.tcl

set out $::env(IR_EM_DIR)
set scale $::env(IR_EM_SCALE)
set supply $::env(IR_EM_SUPPLY_V)

# Peak workload activity on the standard cells
set window_ns [read_net_activity $::env(POWER_SAIF) $::env(POWER_SCOPE) $out/peak_pins.saif]
# The simulator ends the file at the window's last event, within half a core clock period
if {abs($window_ns - $::env(POWER_WINDOW_NS)) > 5.0} {
    error "activity covers $window_ns ns, the window is $::env(POWER_WINDOW_NS) ns"
}

# Set one port of a memory to an access every cycle: enabled, one of write or read, and a new
# address and data on every pin. Densities count transitions per ns.
set period $::env(IR_EM_PERIOD_NS)
proc set_access {inst port operation} {
    global period
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {![string match ${port}_* $name] || [string match ${port}_BIST* $name]} {
            continue
        }
        switch -glob -- $name {
            *_CLK { set_power_activity -pins $pin -density [expr {2.0 / $period}] -duty 0.5 }
            *_MEN { set_power_activity -pins $pin -density 0.0 -duty 1.0 }
            *_WEN { set_power_activity -pins $pin -density 0.0 -duty [expr {$operation eq "write" ? 1.0 : 0.0}] }
            *_REN { set_power_activity -pins $pin -density 0.0 -duty [expr {$operation eq "read" ? 1.0 : 0.0}] }
            *_ADDR* - *_DIN* - *_DOUT* { set_power_activity -pins $pin -density [expr {1.0 / $period}] -duty 0.5 }
        }
    }
}

proc total_power {inst} {
    return [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
}

# Memories at one access per cycle: the larger of a write and a read on a single port, and a read
# on port A with a write on port B of a two-port memory
puts [format "Memories at one access per cycle of %.3f ns" $period]
set memories [dict create]
set sta_cells [dict create]
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    dict set sta_cells $name $inst
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        dict set memories $name $inst
    }
}
if {[dict size $memories] == 0} {
    error "no memory found"
}
dict for {name inst} $memories {
    if {[string match RM_IHPSG13_2P_* [get_property $inst ref_name]]} {
        set_access $inst A read
        set_access $inst B write
    } else {
        set_access $inst A write
    }
}
set memory_power [dict create]
dict for {name inst} $memories {
    dict set memory_power $name [total_power $inst]
}
dict for {name inst} $memories {
    if {[string match RM_IHPSG13_1P_* [get_property $inst ref_name]]} {
        set_access $inst A read
    }
}
dict for {name inst} $memories {
    dict set memory_power $name [expr {max([dict get $memory_power $name], [total_power $inst])}]
    puts [format "  %-32s %-34s %6.2f mW" $name [get_property $inst ref_name] [expr {1000.0 * [dict get $memory_power $name]}]]
}

# Without a clock tree, each clock gate drives its whole branch alone and would draw the branch's
# current at one spot. Give each clock net's switching power to its sinks instead, where the
# tree's buffers will stand. This is an estimate for a layout before its tree.
set moved [dict create]
proc move_power {name watts} {
    global moved
    if {![dict exists $moved $name]} {
        dict set moved $name 0.0
    }
    dict set moved $name [expr {[dict get $moved $name] + $watts}]
}
if {$tree_buffers == 0} {
    set clock_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    foreach net_name [dict keys $clock_nets] {
        set net [get_nets $net_name]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $sinks] <= 8} {
            continue
        }
        set driver [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getName]
        if {![dict exists $sta_cells $driver]} {
            continue
        }
        set switching [lindex [sta::instance_power [dict get $sta_cells $driver] [sta::cmd_scene]] 1]
        move_power $driver [expr {-$switching}]
        foreach sink [get_cells -of_objects $sinks] {
            move_power [[sta::sta_to_db_inst $sink] getName] [expr {$switching / [llength $sinks]}]
        }
        puts [format "  clock net %s: %.3f mW of switching spread over %d sinks" $net_name [expr {1000.0 * $switching}] [llength $sinks]]
    }
}

# Every cell at the scale of the peak, pads left out since their current is the ring's own
set cells_mw 0.0
set memories_mw 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $memory_power $name]} {
        set power [dict get $memory_power $name]
        set memories_mw [expr {$memories_mw + 1000.0 * $power}]
    } elseif {[$master isCore]} {
        set power [total_power [dict get $sta_cells $name]]
        if {[dict exists $moved $name]} {
            set power [expr {$power + [dict get $moved $name]}]
        }
        set cells_mw [expr {$cells_mw + 1000.0 * $power}]
    } else {
        set power 0.0
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}
set total_mw [expr {$scale * ($cells_mw + $memories_mw)}]
puts [format "Cells %.2f mW, memories %.2f mW, times %.2f: %.2f mW, %.1f mA at %.2f V" \
    $cells_mw $memories_mw $scale $total_mw [expr {$total_mw / $supply}] $supply]

# Pads' landings. The current of a pad enters its core-side rail, which the layout does not
# hold. Lay that rail as a TopMetal2 bar over the pad, and over its neighbours on the sides whose
# straps land on the pad cells, with TopVia2 cuts where it crosses a TopMetal1 spoke; then feed
# the bar at the pad. The bars live in this session alone.
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set cut_pitch [expr {int(1.96 * $dbu)}]
set cut_margin [expr {int(2.0 * $dbu)}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc side_of {box} {
    global middle_x middle_y
    if {[$box dx] < [$box dy]} {
        return [expr {[$box yMin] > $middle_y ? "north" : "south"}]
    }
    return [expr {[$box xMin] > $middle_x ? "east" : "west"}]
}

# Distance between this pad's centre and the nearest pad cell's on its side
proc pad_pitch {pad} {
    set box [$pad getBBox]
    set side [side_of $box]
    set pitch ""
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $pad || ![string match sg13g2_IOPad* [[$other getMaster] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[side_of $other_box] ne $side} {
            continue
        }
        if {$side in {north south}} {
            set distance [expr {abs([$other_box xCenter] - [$box xCenter])}]
        } else {
            set distance [expr {abs([$other_box yCenter] - [$box yCenter])}]
        }
        if {$pitch eq "" || $distance < $pitch} {
            set pitch $distance
        }
    }
    return $pitch
}

set landings {}
set unfed 0
foreach netname {VDD VSS} kind {sg13g2_IOPadVdd sg13g2_IOPadVss} voltage [list $supply 0.0] {
    set net [$block findNet $netname]
    set sources [open $out/[string tolower $netname].vsrc w]
    foreach pad [$block getInsts] {
        if {[[$pad getMaster] getName] ne $kind} {
            continue
        }
        set box [$pad getBBox]
        set side [side_of $box]

        # Depth of the pad's core-side rail on TopMetal1, from its outer edge
        set iterm ""
        foreach candidate [$pad getITerms] {
            if {[$candidate getNet] eq $net} {
                set iterm $candidate
            }
        }
        set depth ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq $top_metal1 && [$shape yMin] > 100 * $dbu} {
                    set depth [list [$shape yMin] [$shape yMax]]
                }
            }
        }

        # Bar along the side: the pad alone where spokes reach it, one pitch either way where
        # straps land on the pad cells
        set reach [expr {$side in {north south} ? 0 : [pad_pitch $pad]}]
        switch $side {
            north { set bar [list [expr {[$box xMin] - $reach}] [expr {[$box yMax] - [lindex $depth 1]}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] - [lindex $depth 0]}]] }
            south { set bar [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + [lindex $depth 0]}] [expr {[$box xMax] + $reach}] [expr {[$box yMin] + [lindex $depth 1]}]] }
            east { set bar [list [expr {[$box xMax] - [lindex $depth 1]}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] - [lindex $depth 0]}] [expr {[$box yMax] + $reach}]] }
            west { set bar [list [expr {[$box xMin] + [lindex $depth 0]}] [expr {[$box yMin] - $reach}] [expr {[$box xMin] + [lindex $depth 1]}] [expr {[$box yMax] + $reach}]] }
        }
        lassign $bar x1 y1 x2 y2
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
        lappend landings [list $netname [$pad getName] TopMetal2 $x1 $y1 $x2 $y2]
        lappend landings [list $netname [$pad getName] pad [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]

        # Cuts where the bar crosses the net's TopMetal1 shapes
        set cuts 0
        foreach other [$net getSWires] {
            if {$other eq $swire} {
                continue
            }
            foreach shape [$other getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $top_metal1} {
                    continue
                }
                set cx1 [expr {max($x1, [$shape xMin]) + $cut_margin}]
                set cy1 [expr {max($y1, [$shape yMin]) + $cut_margin}]
                set cx2 [expr {min($x2, [$shape xMax]) - $cut_margin}]
                set cy2 [expr {min($y2, [$shape yMax]) - $cut_margin}]
                for {set x $cx1} {$x <= $cx2} {incr x $cut_pitch} {
                    for {set y $cy1} {$y <= $cy2} {incr y $cut_pitch} {
                        odb::dbSBox_create $swire $top_via2 $x $y STRIPE
                        incr cuts
                    }
                }
            }
        }
        # A pad whose rail no grid shape reaches feeds nothing
        set joined [expr {$cuts > 0}]
        foreach other [$net getSWires] {
            foreach shape [$other getWires] {
                if {$other ne $swire && ![$shape isVia] && [$shape getTechLayer] eq $top_metal2
                    && [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    set joined 1
                }
            }
        }
        if {!$joined} {
            puts "FAIL supply pad [$pad getName]: no grid shape reaches its rail"
            incr unfed
        }
        if {$cuts > 0} {
            lappend landings [list $netname [$pad getName] TopVia2 [expr {$x1 - $cut_margin}] [expr {$y1 - $cut_margin}] [expr {$x2 + $cut_margin}] [expr {$y2 + $cut_margin}]]
        }

        # Feed the bar at the pad's centre, across its whole width
        set centre_x [expr {$side in {north south} ? [$box xCenter] : ($x1 + $x2) / 2}]
        set centre_y [expr {$side in {north south} ? ($y1 + $y2) / 2 : [$box yCenter]}]
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
            [expr {double($size) / $dbu}] $voltage]
        puts [format "  %s %s %-5s bar %.1f x %.1f um, %d cuts to TopMetal1" $netname [$pad getName] $side \
            [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $cuts]
    }
    close $sources
}

if {$unfed > 0} {
    error "$unfed supply pads feed no grid shape"
}

# Shapes of the grid with their cut counts, for the current density check
set handle [open $out/shapes.csv w]
puts $handle "net,kind,layer,x1,y1,x2,y2,cuts"
foreach netname {VDD VSS} {
    foreach swire [[$block findNet $netname] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                puts $handle [format "%s,wire,%s,%.4f,%.4f,%.4f,%.4f,0" $netname [[$shape getTechLayer] getName] \
                    [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
                    [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
                continue
            }

            # A via: its metal plates count as wires, its cuts as one array
            set cut_layer ""
            set cuts 0
            foreach part [$shape getViaBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    incr cuts
                } else {
                    puts $handle [format "%s,plate,%s,%.4f,%.4f,%.4f,%.4f,0" $netname [$layer getName] \
                        [expr {double([$part xMin]) / $dbu}] [expr {double([$part yMin]) / $dbu}] \
                        [expr {double([$part xMax]) / $dbu}] [expr {double([$part yMax]) / $dbu}]]
                }
            }
            puts $handle [format "%s,via,%s,%.4f,%.4f,%.4f,%.4f,%d" $netname $cut_layer \
                [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
                [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}] $cuts]
        }
    }
}
close $handle

# Bars and their cuts, which the check leaves out, and the pads' regions with their bars
set handle [open $out/landings.csv w]
puts $handle "net,pad,layer,x1,y1,x2,y2"
foreach landing $landings {
    lassign $landing netname pad layer x1 y1 x2 y2
    puts $handle [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f" $netname $pad $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
close $handle

# Solve each supply
foreach netname {VDD VSS} {
    puts "Solve $netname"
    set lower [string tolower $netname]
    analyze_power_grid -net $netname -vsrc $out/$lower.vsrc -enable_em -em_outfile $out/$lower.current.csv \
        -voltage_file $out/$lower.voltage.csv -error_file $out/$lower.errors.txt
}

# Figures for the check
set handle [open $out/power.txt w]
puts $handle "window_ns [format %.0f $window_ns]"
puts $handle "tree_buffers $tree_buffers"
puts $handle "supply_v $supply"
puts $handle "scale $scale"
puts $handle [format "cells_mw %.3f" $cells_mw]
puts $handle [format "memories_mw %.3f" $memories_mw]
puts $handle [format "analysed_mw %.3f" $total_mw]
dict for {name power} $memory_power {
    puts $handle [format "memory_mw %s %.3f" $name [expr {1000.0 * $power}]]
}
close $handle
