# ECO routing of the changed nets

source flow/config.tcl
source flow/modes.tcl
read_corner_views
read_db $::env(ECO_IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# Nets whose pins changed in the patch, and the nets of the placed new and spare cells
set changed [dict create]
set stream [open $::env(ECO_NETS)]
foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
close $stream
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)_* [$inst getName]] || [string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
}
puts "[dict size $changed] nets to route again"

# Route the changed nets again: their old wires go, the rest stay as they are. Reconnecting a
# net's pins marks it for the incremental global router.
global_route -start_incremental
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO_OUT_DIR)/congestion.rpt

detailed_route -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5
check_antennas

write_db $::env(ECO_OUT_DB)
