# Power grid

read_db $::env(FLOORPLAN_DIR)/2_scan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh: TopMetal1 upright and TopMetal2 across, a ring on both, Metal1 rails below with
# stacked vias to TopMetal1. The ring's own pad connections reach only the east and west pads.
# The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one is wider than 5 um over a run
# of more than 50 um: so the ring's two TopMetal2 sides (north and south) stand 5 um apart, and
# the north side 7 um from the core, since the mesh's last TopMetal2 strap can end beyond the
# core's top edge (1.28 um at petunia). The TopMetal1 sides keep 4 um and 6 um. The last of the
# four offsets is the north side's.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {4.0 5.0} \
    -core_offsets {6.0 6.0 6.0 7.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 mesh
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_*} -halo 2.0 -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Spokes from the north and south supply pads. The ring runs across on TopMetal2 there, with VDD
# outside, so a VDD pad's TopMetal2 pin reaches its ring straight. A VSS pad's rail reaches only
# TopMetal1, so its spoke runs on TopMetal1 under the VDD ring, centred on a VSS strap of the
# mesh to keep clear of the VDD straps, and joins the VSS ring by an array of TopVia2 cuts. The
# east and west pads are joined by the ring's own pad connections.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Find a net's ring segment on TopMetal2 along the north or south side
proc ring_segment {net side} {
    set found ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {$found eq "" || ($side eq "north" && [$box yMin] > [$found yMin])
                || ($side eq "south" && [$box yMin] < [$found yMin])} {
                set found $box
            }
        }
    }
    return $found
}

# Find the centres of a net's upright TopMetal1 straps
proc strap_centres {net} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set top_via2 [[ord::get_db_tech] findVia TopVia2EWNS]
set vss_straps [strap_centres $vss]
set pin_inset [expr {int(7.5 * $dbu)}]
set vss_spoke_half [expr {int(20.0 * $dbu)}]
set cut_pitch [expr {int(1.96 * $dbu)}]
set cut_margin [expr {int(2.0 * $dbu)}]

foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box dx] > [$box dy]} {
        continue
    }
    set side [expr {[$box yMin] > $die_middle ? "north" : "south"}]

    # VDD: TopMetal2 from the pad's pin, 141.5 to 156.5 um from its outer edge, onto the VDD ring
    if {$kind eq "sg13g2_IOPadVdd"} {
        set ring [ring_segment $vdd $side]
        if {$side eq "north"} {
            set pin_end [expr {[$box yMax] - int(141.5 * $dbu)}]
            set y1 [$ring yMin]
            set y2 $pin_end
        } else {
            set pin_end [expr {[$box yMin] + int(141.5 * $dbu)}]
            set y1 $pin_end
            set y2 [$ring yMax]
        }
        set swire [odb::dbSWire_create $vdd ROUTED]
        odb::dbSBox_create $swire $top_metal2 [expr {[$box xMin] + $pin_inset}] $y1 \
            [expr {[$box xMax] - $pin_inset}] $y2 STRIPE
        continue
    }

    # VSS: TopMetal1 from the pad's rail, 160 to 178 um from its outer edge, onto the VSS ring
    set ring [ring_segment $vss $side]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set strap [lindex $vss_straps 0]
    foreach candidate $vss_straps {
        if {abs($candidate - $centre) < abs($strap - $centre)} {
            set strap $candidate
        }
    }
    set x1 [expr {$strap - $vss_spoke_half}]
    set x2 [expr {$strap + $vss_spoke_half}]
    if {$side eq "north"} {
        set y1 [$ring yMin]
        set y2 [$box yMin]
        set pad_y1 [$box yMin]
        set pad_y2 [expr {[$box yMax] - int(160.0 * $dbu)}]
    } else {
        set pad_y1 [expr {[$box yMin] + int(160.0 * $dbu)}]
        set pad_y2 [$box yMax]
        set y1 [$box yMax]
        set y2 [$ring yMax]
    }
    set swire [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $swire $top_metal1 $x1 $y1 $x2 $y2 STRIPE

    # End the spoke inside the pad's own width, since the fillers beside the pad carry other
    # rails on TopMetal1. The strap nearest the pad's centre can lie half a mesh pitch off it.
    set pad_x1 [expr {max($x1, [$box xMin] + $pin_inset)}]
    set pad_x2 [expr {min($x2, [$box xMax] - $pin_inset)}]
    odb::dbSBox_create $swire $top_metal1 $pad_x1 $pad_y1 $pad_x2 $pad_y2 STRIPE

    # Cuts between the spoke and the ring, clear of the strap's own via array
    for {set x [expr {$x1 + $cut_margin}]} {$x <= $x2 - $cut_margin} {incr x $cut_pitch} {
        if {abs($x - $strap) < int(5.0 * $dbu)} {
            continue
        }
        for {set y [expr {[$ring yMin] + $cut_margin}]} {$y <= [$ring yMax] - $cut_margin} {incr y $cut_pitch} {
            odb::dbSBox_create $swire $top_via2 $x $y STRIPE
        }
    }
}

# Every supply shape joined to the pads
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOORPLAN_DIR)/3_grid.odb
write_def $::env(FLOORPLAN_DIR)/$::env(DESIGN).def
