# ECO repair of the new paths

source flow/config.tcl
source flow/modes.tcl
read_corner_views
read_db $::env(ECO_IN_DB)
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Endpoints that the patch rewired
set endpoints {}
set stream [open $::env(ECO_CHANGED)]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line instance pin
    lappend endpoints [get_pins "$instance/$pin"]
}
close $stream
puts "[llength $endpoints] rewired endpoints"

# Keep the spares and every start cell as they are
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Mend hold below the margin on a rewired endpoint with a delay cell at its pin; a setup miss
# there needs a change of the patch itself
set setup_target 0.3
set hold_target 0.15
set inserted 0
foreach mode $timing_modes {
    set_mode $mode
    foreach endpoint $endpoints {
        set setup [lindex [find_timing_paths -path_delay max -to $endpoint -scenes "${mode}_slow ${mode}_fast"] 0]
        if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $setup_target} {
            error "setup slack [sta::time_sta_ui [$setup slack]] ns at [get_full_name $endpoint] in $mode mode"
        }
        set hold [lindex [find_timing_paths -path_delay min -to $endpoint -scenes "${mode}_slow ${mode}_fast"] 0]
        if {$hold ne "" && [sta::time_sta_ui [$hold slack]] < $hold_target} {
            puts "Hold [format %.3f [sta::time_sta_ui [$hold slack]]] ns at [get_full_name $endpoint] in $mode mode"
            insert_buffer -load_pins $endpoint -buffer_cell sg13g2_dlygate4sd3_1 \
                -buffer_name $::env(ECO_PREFIX)_hold_$inserted -net_name $::env(ECO_PREFIX)_hold_net_$inserted
            incr inserted
        }
    }
}
set_mode func
puts "Inserted $inserted hold delay cells"

# Place and route what the repair added
if {$inserted} {
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::env(ECO_PREFIX)_hold_* [$inst getName]]} {
            lappend start_cells $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $start_cells {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set_routing_layers -signal $signal_layers
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[string match $::env(ECO_PREFIX)_hold_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

write_db $::env(ECO_OUT_DB)
