# ECO placement of the new cells and the spare cells

source flow/config.tcl
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Start cells are those placed already
set start_cells {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst
    }
}
puts "[llength $new_cells] new cells, [llength $start_cells] start cells"

# Put each new cell at the mean place of the placed cells on its nets, in three passes for chains
proc mean_place {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$neighbour getLocation] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    set places {}
    foreach inst $new_cells {
        lappend places [mean_place $inst]
    }
    foreach inst $new_cells place $places {
        if {$place ne {}} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# Spare groups, about one percent of the logic cells, a dozen cells each
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_antenna* [$master getName]] && ![string match sg13g2_tie* [$master getName]]} {
        incr logic
    }
}
set spare_kinds {
    flop_0 sg13g2_dfrbpq_1 flop_1 sg13g2_dfrbpq_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_2
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 andor sg13g2_a21o_1
}
set group_size [expr {[llength $spare_kinds] / 2}]
set groups [expr {int(round(0.01 * $logic / $group_size))}]
puts "Spare groups: $groups of $group_size cells for $logic logic cells"

# Group sites on a grid over the core, kept clear of the memories and their halos
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [$inst getBBox]
    }
}
set halo [expr {int(($memory_halo + 10.0) * [$block getDefUnits])}]
proc clear_of_macros {x y} {
    foreach box $::macros {
        if {$x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo && $y > [$box yMin] - $::halo && $y < [$box yMax] + $::halo} {
            return 0
        }
    }
    return 1
}
set steps 40
set sites {}
for {set row 0} {$row < $steps} {incr row} {
    for {set column 0} {$column < $steps} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $steps}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $steps}]
        if {[clear_of_macros [expr {int($x)}] [expr {int($y)}]]} {
            lappend sites [list [expr {int($x)}] [expr {int($y)}]]
        }
    }
}
if {[llength $sites] < $groups} {
    error "only [llength $sites] spare sites for $groups groups"
}

# Take every k-th clear site, so that the groups spread over every region
set chosen {}
for {set group 0} {$group < $groups} {incr group} {
    lappend chosen [lindex $sites [expr {int(($group + 0.5) * [llength $sites] / $groups)}]]
}

# Create the groups with their inputs tied low. A tie cell takes eight inputs at most, the
# library's fanout limit.
set tie_master [$db findMaster sg13g2_tielo]
set record [open $::env(ECO_SPARES) w]
puts $record "group,x_um,y_um,cells"
set spare_cells {}
set group 0
foreach site $chosen {
    lassign $site x y
    set prefix [format "spare_%02d" $group]
    set members {}
    set ties 0
    set tie_loads 8
    foreach {kind name} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$tie_loads == 8} {
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
                set tie_net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
                [$tie findITerm L_LO] connect $tie_net
                lappend members $tie
                incr ties
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        lappend members $inst
    }
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        lappend spare_cells $inst
    }
    puts $record [format "%s,%.2f,%.2f,%d" $prefix [expr {double($x) / [$block getDefUnits]}] \
        [expr {double($y) / [$block getDefUnits]}] [llength $members]]
    incr group
}
close $record
puts "Created [llength $spare_cells] spare cells in $groups groups"

# Legalize the new and spare cells with every start cell locked
set start_places [dict create]
foreach inst $start_cells {
    dict set start_places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no start cell moved
foreach inst $start_cells {
    if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} {
        error "start cell [$inst getName] moved"
    }
}
puts "[llength $new_cells] new and [llength $spare_cells] spare cells placed, no start cell moved"

global_connect
write_db $::env(ECO_OUT_DB)
