# Setup margin ECO on the routed layout
#
# The hold repairs of the clock tree and route stages see every mode at both corners at once and
# put delay cells wherever a hold check asks for them, as long as no setup check of any mode
# fails. Where scan shift's hold and a functional setup check share a path, as rst_n does into
# the reset bypass muxes and spi_mosi into the SPI registers, the delay cells can take the
# functional setup slack below the project's margin, while the hold that they serve keeps far
# more than it needs. This stage extracts the routed layout with the kit's rules and takes delay
# cells off each path whose setup slack at the slow corner lies under MARGIN_SETUP_NS: in each
# round, one cell on the path of each such endpoint, the one whose removal leaves the most hold
# slack, and only if the hold slack through it, less its own delay, stays at MARGIN_HOLD_NS or
# more in every mode at both corners. A removed cell's two nets become one, which is routed
# again; its gap takes fill. Nothing else is added, moved or resized. With nothing to take off,
# the stage copies the routed database, DEF and netlist unchanged.

source flow/config.tcl
source flow/modes.tcl
read_corner_views
set route_db $::env(ROUTE_DIR)/6_route.odb
read_db $route_db
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set out_dir $::env(MARGIN_DIR)
set design $::env(DESIGN)
set setup_margin $::env(MARGIN_SETUP_NS)
set hold_margin $::env(MARGIN_HOLD_NS)
set max_rounds 4
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set extractions 0
set report [open $out_dir/margin.txt w]
puts $report "Setup margin ECO on $route_db: setup under $setup_margin ns at the slow corner, hold kept at $hold_margin ns or more"

set scenes {}
foreach mode $timing_modes {
    lappend scenes ${mode}_slow ${mode}_fast
}

# Extract the layout with the kit's rules and time it on that extraction
proc extract {} {
    set spef $::out_dir/7_margin_[incr ::extractions].spef
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    read_spef $spef
}

# Slacks and arrivals read through get_property are in ns
proc ns {value} {
    format %.3f $value
}

# The endpoints whose setup slack at the slow corner lies under the margin, worst first
proc short_ends {} {
    set scenes [lmap mode $::timing_modes { expr {"${mode}_slow"} }]
    set ends [find_timing_paths -path_delay max -scenes $scenes -slack_max $::setup_margin \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -command {apply {{a b} {
        set x [get_property $a slack]
        set y [get_property $b slack]
        expr {$x < $y ? -1 : $x > $y ? 1 : 0}
    }}} $ends]

    # Keep each endpoint's worst path, which the modes that share a check repeat
    set seen {}
    set worst {}
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$endpoint ni $seen} {
            lappend seen $endpoint
            lappend worst $path_end
        }
    }
    return $worst
}

# The delay cells on a path, in the order of the path
proc delay_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        if {[string match sg13g2_dlygate* [get_property $cell ref_name]] && $name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}

# The hold slack that a cell's removal leaves: in each scene, the worst hold slack of the paths
# through its output less its delay on that path; the least over every scene, or "none" where no
# hold check reaches through it
proc hold_after {cell} {
    set least ""
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -through [get_pins $cell/X] \
            -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set input ""
        set output ""
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {$name eq "$cell/A"} {
                set input [get_property $point arrival]
            } elseif {$name eq "$cell/X"} {
                set output [get_property $point arrival]
            }
        }
        if {$input eq "" || $output eq ""} {
            error "the hold path through $cell in $scene does not show the cell's pins"
        }
        set left [expr {[get_property $path slack] - ($output - $input)}]
        if {$least eq "" || $left < $least} {
            set least $left
        }
    }
    return [expr {$least eq "" ? "none" : $least}]
}

proc report_ends {title} {
    set ends [short_ends]
    puts $::report "$title: [llength $ends] endpoints under $::setup_margin ns"
    foreach path_end $ends {
        puts $::report [format "  %8s ns  %s" [ns [get_property $path_end slack]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    return [llength $ends]
}

# Worst slack of each mode at each corner
proc report_slacks {title} {
    puts $::report $title
    foreach scene $::scenes {
        foreach {side word} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
            set slack [if {$path eq ""} { string cat none } else { ns [get_property $path slack] }]
            puts $::report [format "  %-11s %-5s WNS %8s ns" $scene $word $slack]
        }
    }
}

set removed_cells {}
set rerouted_nets {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    extract
    if {$round == 1} {
        report_slacks "Routed layout"
    }
    if {[report_ends "Round $round"] == 0} {
        break
    }

    # One cell for each endpoint's path, skipping paths that a cell taken in this round already
    # shortens
    set taken {}
    foreach path_end [short_ends] {
        set cells [delay_cells $path_end]
        set shortened 0
        foreach cell $cells {
            if {$cell in $taken} {
                set shortened 1
            }
        }
        if {$shortened} {
            continue
        }
        set best ""
        set best_left ""
        foreach cell $cells {
            set left [hold_after $cell]
            if {$left eq "none"} {
                set left 1e9
            }
            if {$left >= $hold_margin && ($best eq "" || $left > $best_left)} {
                set best $cell
                set best_left $left
            }
        }
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$best eq ""} {
            puts $report "  $endpoint: no delay cell can go without taking hold under $hold_margin ns"
            continue
        }
        lappend taken $best
        set hold_left [if {$best_left > 1e8} { string cat unchecked } else { ns $best_left }]
        puts $report [format "  %s: take off %s (%s), hold slack after %s ns" $endpoint $best \
            [get_property [get_cells $best] ref_name] $hold_left]
    }
    if {[llength $taken] == 0} {
        break
    }

    # Take the cells off, join their nets and route the joined nets again
    global_route -start_incremental
    set joined {}
    foreach name $taken {
        set inst [$block findInst $name]
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        remove_buffers [get_cells $name]
        lassign [lindex $loads 0] load_inst load_pin
        set net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
        lappend joined $net
        lappend removed_cells $name
    }
    foreach net [lsort -unique $joined] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted_nets [$net getName]
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/7_margin_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

if {[llength $removed_cells] == 0} {
    puts $report "No delay cell taken off: the routed database, DEF and netlist are copied unchanged"
    close $report
    file copy -force $route_db $out_dir/7_margin.odb
    file copy -force $::env(ROUTE_DIR)/$design.def $out_dir/$design.def
    file copy -force $::env(ROUTE_DIR)/$design.v $out_dir/$design.v
    exit
}

# Fill the gaps, check the antennas of the new wires and report the setup left
filler_placement -prefix FILL_MARGIN_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas
extract
set left [report_ends "After the ECO"]
puts $report "Taken off: [llength $removed_cells] delay cells: [join $removed_cells {, }]"
puts $report "Routed again: [llength [lsort -unique $rerouted_nets]] nets: [join [lsort -unique $rerouted_nets] {, }]"
report_slacks "Worst slacks after the ECO"
close $report
if {$left > 0} {
    puts "Setup margin ECO: $left endpoints stay under $setup_margin ns (margin.txt)"
}

write_db $out_dir/7_margin.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [get_lib_cells {sg13g2_decap_* sg13g2_fill_*}] $out_dir/$design.v
