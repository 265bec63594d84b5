# Routing

source flow/config.tcl
source flow/modes.tcl
read_corner_views
read_db $::env(CTS_DIR)/5_cts.odb
read_modes 1
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells *u_mux_*u_cell]
set_routing_layers -signal $signal_layers

# Global route. A third of each layer's tracks is held back for the detailed router, whose
# overflow stays at the east end of the send capture banks, where the transform engine's buses
# turn into the corridor and the router still finds free tracks.
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_report_file $::env(ROUTE_DIR)/6_congestion.rpt

# Repair load and slew on the global routes, the test pins' nets included, with a fifth of each
# load and slew limit in hand for the detailed routes' detours, then timing
estimate_parasitics -global_routing
repair_design_with_test_nets -global_routing -cap_margin 20 -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.2

# Protect gates on long wires with diodes, with a margin under the kit's ratios
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# Put decoupling capacitors into every gap of four sites or more, ahead of detailed routing, and
# leave the narrower gaps to plain fill after it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decaps {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [[ord::get_db] findMaster $name]
    lappend decaps [list $master [expr {[$master getWidth] / $site_width}]]
}
foreach row [$block getRows] {
    set spans([[$row getBBox] yMin]) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}
set count 0
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set edge [[$row getBBox] xMin]
    set end [[$row getBBox] xMax]
    foreach span [concat [lsort -integer -index 0 $spans($y)] [list [list $end $end]]] {
        if {[lindex $span 0] > $end} {
            set span [list $end $end]
        }
        set sites [expr {([lindex $span 0] - $edge) / $site_width}]
        foreach decap $decaps {
            lassign $decap master width
            while {$sites >= $width} {
                set inst [odb::dbInst_create $block $master "DECAP_$count"]
                $inst setOrient [$row getOrient]
                $inst setLocation $edge $y
                $inst setPlacementStatus PLACED
                set edge [expr {$edge + $width * $site_width}]
                set sites [expr {$sites - $width}]
                incr count
            }
        }
        set edge [expr {max($edge, [lindex $span 1])}]
    }
}
puts "Placed $count decoupling capacitors"
global_connect

# Detailed route
detailed_route -output_drc $::env(ROUTE_DIR)/6_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5
check_antennas

# Plain fill in the gaps left
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ROUTE_DIR)/6_route.odb
write_def $::env(ROUTE_DIR)/$::env(DESIGN).def

# Leave decoupling capacitors and fill, which have no signal pins, out of the netlist
write_verilog -remove_cells [get_lib_cells {sg13g2_decap_* sg13g2_fill_*}] $::env(ROUTE_DIR)/$::env(DESIGN).v
