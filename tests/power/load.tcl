# Layout and activity for power

# Typical corner views and the stage's layout
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
puts "Read the layout $::env(POWER_DEF)"
read_def $::env(POWER_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the clock tree's buffers. A placed layout has none yet, so its clocks stay ideal: an
# unbuffered clock net's slew lies far outside the flops' power tables.
set tree_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr tree_buffers
        }
    }
}
puts "Clock tree buffers: $tree_buffers"
read_sdc $::env(SDC_FILE)
if {$tree_buffers > 0} {
    set_propagated_clock [all_clocks]
}

# Extract a routed layout with the kit's rules, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "Extract the routed wires"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(POWER_SPEF)
    read_spef $::env(POWER_SPEF)
} else {
    puts "Estimate the wires of the placed cells"
    estimate_parasitics -placement
}

# Escape a name for a SAIF file
proc saif_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

# Read the activity that the simulator wrote for the nets of the flat netlist under scope. Each
# net's figures go to every cell pin and port on it, because the activity reader matches pins
# alone and a flat net name holds the hierarchy's dividers. Returns the window in ns.
proc read_net_activity {saif scope converted} {
    set block [ord::get_db_block]
    set handle [open $saif]
    set depth 0
    set timescale ""
    set duration 0
    set pins [dict create]
    set ports {}
    set nets 0
    set missing 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> number unit]} {
            set timescale "$number $unit"
        } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
        } elseif {[regexp {^\(INSTANCE } $line]} {
            incr depth
        } elseif {$line eq ")"} {
            incr depth -1
        } elseif {$depth == [llength [split $scope /]] && [regexp {^\((\S+) (\(T0 .*\))\)$} $line -> escaped figures]} {

            # Take the net's name as the layout has it
            set name [regsub -all {\\(.)} $escaped {\1}]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                incr missing
                continue
            }
            incr nets
            foreach iterm [$net getITerms] {
                dict lappend pins [[$iterm getInst] getName] "([saif_name [[$iterm getMTerm] getName]] $figures)"
            }
            foreach bterm [$net getBTerms] {
                lappend ports "([saif_name [$bterm getName]] $figures)"
            }
        }
    }
    close $handle
    puts "Activity of $nets nets in $saif, $missing names not in the layout"
    if {$nets == 0} {
        error "no net of $saif is in the layout"
    }

    # Write one instance a block, ports at the top
    set handle [open $converted w]
    puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $handle "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE top"
    puts $handle "(NET\n[join $ports \n]\n)"
    dict for {inst entries} $pins {
        puts $handle "(INSTANCE [saif_name $inst]\n(NET\n[join $entries \n]\n)\n)"
    }
    puts $handle ")\n)"
    close $handle
    read_saif -scope top $converted
    report_activity_annotation

    # Give the window's length in ns
    set scale [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} [lindex $timescale 1]]
    return [expr {$duration * [lindex $timescale 0] * $scale}]
}

# Standard-cell, macro and pad power in watts
proc power_groups {} {
    set groups [dict create]
    set figures [sta::design_power [sta::cmd_scene]]
    foreach name {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
        dict set groups $name [lindex $figures [expr {$index * 4 + 3}]]
    }
    dict set groups cells [expr {[dict get $groups sequential] + [dict get $groups combinational] + [dict get $groups clock]}]
    return $groups
}
