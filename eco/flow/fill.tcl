# ECO decaps and fill

source flow/config.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]

# Put decoupling capacitors back into every gap of four sites or more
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
                set inst [odb::dbInst_create $block $master "ECO_DECAP_$count"]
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

# Let the router clear any wire that a decap now meets
set_routing_layers -signal $signal_layers
detailed_route -output_drc $::env(ECO_OUT_DIR)/fill_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

# Plain fill in the gaps left
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
write_verilog -remove_cells [get_lib_cells {sg13g2_decap_* sg13g2_fill_*}] $::env(ECO_OUT_NETLIST)
