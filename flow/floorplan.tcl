# Floorplan

source flow/config.tcl
source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells at their scan twins' size, since layout swaps every flop before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    } elseif {[$master isCore]} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
        set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
}

# Report the utilization of the frozen core, on the site grid
set site_width 0.48
set row_height 3.78
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

# Frame the core: seal ring 70, bond pad 70 and pad 180 make the pads' inner edge 320 um in from
# the die edge, and the supply ring with its channel to the pads takes 50 um more
set pad_depth 180.0
set pad_offset 140.0
set ring_channel 50.0
set margin [expr {$pad_offset + $pad_depth + $ring_channel}]
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Die %.2f x %.2f um" $die_width $die_height]

# Put the signal tracks on the cells' grid, which the kit's own pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the pad of each top-level port
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $port"
}

# Take the next supply pad of a kind on a side, by its instance name
proc supply_pad {kind side} {
    global supply_used
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind"} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        if {[string match "*_${side}*" $name] && ![info exists supply_used($name)]} {
            set supply_used($name) 1
            return $name
        }
    }
    error "no free $kind pad on the $side side"
}

# Order a side's pads: ports by name, supplies by kind
proc side_pads {side order} {
    set pads {}
    foreach item $order {
        if {$item in {Vdd Vss IOVdd IOVss}} {
            lappend pads [supply_pad $item $side]
        } else {
            lappend pads [port_pad $item]
        }
    }
    return $pads
}

# Pad order from the pin table, left to right on north and south, bottom to top on east and west.
# The two core supply pairs of north and south sit apart, and one pair sits mid-side east and west.
set north [side_pads north {
    clk rst_n Vdd Vss spi_sclk IOVdd IOVss spi_cs_n Vdd Vss spi_mosi spi_miso
}]
set south [side_pads south {
    scan_in[3] scan_in[2] Vdd Vss scan_in[1] scan_in[0] scan_out[3] scan_out[2] IOVdd IOVss
    scan_out[1] scan_out[0] scan_en test_mode Vdd Vss mute irq
}]
set west [side_pads west {
    adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6]
    IOVss Vss Vdd IOVdd
    adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_clk
}]
set east [side_pads east {
    dac_data[0] dac_data[1] dac_data[2] dac_data[3] dac_data[4] dac_data[5] dac_data[6]
    IOVss Vss Vdd IOVdd
    dac_data[7] dac_data[8] dac_data[9] dac_data[10] dac_data[11] dac_clk
}]

# Connect the supply pins of cells, memories and pads, ahead of the pads' own abutment
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Rows of pad sites 140 um in from the die edge
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

place_pads -row IO_NORTH $north
place_pads -row IO_SOUTH $south
place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_corners sg13g2_Corner

# Fill every gap of the ring, also between abutting supply pads
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad, between the pads and the seal ring
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
remove_io_rows

# Draw each signal port's pin on its bond pad's Metal5, the top signal layer, in place of the
# bond pad's top metal where the wire lands. Supply ports keep their pins on the top metal.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "Metal5"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] == 0} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin $metal5 {*}$box
        }
        $bpin setPlacementStatus $status
        incr moved_pins
    }
}
puts "Moved $moved_pins port pins onto the bond pads' Metal5"

# Find the memories whose instance names match, in lane order
proc memory {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

proc width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set xspec [memory *XSPEC*]
set aspec [memory *ASPEC*]
set prev [memory *PREV*]
set taps [memory *TAP*]
set cap_rx_e [memory *CAP_RX_E*]
set cap_rx_o [memory *CAP_RX_O*]
set cap_tx_e [memory *CAP_TX_E*]
set cap_tx_o [memory *CAP_TX_O*]

# Keep-out around each memory, and the channel between two memories that face apart
set halo $memory_halo
set back_gap [expr {2 * $halo}]

# Spectral row on the north edge, pins down to the estimator's channel. The gaps between the
# memories let the north pads' signals in. PREV moves to the lower tap row, beside the odd tap
# banks, where the core is too narrow for the three and two gaps of 40 um.
set entry_gap 40.0
set north_width [expr {[width $xspec] + [width $aspec] + [width $prev] + 2 * ($entry_gap + 2 * $halo)}]
set prev_in_north [expr {$north_width <= $core_width || [llength $taps] == 4}]

# Place a memory at core coordinates, fixed. Placement moves a memory by up to a track pitch to
# put its pins on tracks, so memories on the east edge keep a margin.
set edge_margin 2.0
proc place_memory {inst x y orientation} {
    global core_x core_y
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
}

# Rows from the south: receive capture pair (pins up), transform channel, send capture pair
# (pins down), odd tap banks (pins up), spine, even tap banks (pins down), estimator channel,
# spectral row (pins down)
set cap_height [height $cap_rx_e]
set tap_height [height [lindex $taps 0]]
set north_height [height $xspec]
set lower_height [expr {$prev_in_north ? $tap_height : max($tap_height, [height $prev])}]
set fixed [expr {2 * $cap_height + $back_gap + $lower_height + $tap_height + $north_height}]
set free [expr {$core_height - $fixed}]

# Share the free height between the three channels by the cell area of their units
proc unit_area {patterns} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    return $area
}
set transform_area [unit_area {*u_xform* *u_mbist*}]
set spine_area [unit_area {*g_lane* *u_conv_adc* *u_conv_dac* *u_seq* *u_clk_rst*}]
set estimator_area [unit_area {*u_spec* *u_lgm* *u_spi_regs*}]
set total_area [expr {$transform_area + $spine_area + $estimator_area}]
set transform_channel [expr {$free * $transform_area / $total_area}]
set spine_channel [expr {$free * $spine_area / $total_area}]
set estimator_channel [expr {$free - $transform_channel - $spine_channel}]
puts [format "Channels: transform %.1f, spine %.1f, estimator %.1f um" \
    $transform_channel $spine_channel $estimator_channel]

# Columns: converter input west of the tap banks, the corridor and the output side east of them
set tap_width [width [lindex $taps 0]]
set tap_gap [expr {2 * $halo}]
set spare [expr {$core_width - 2 * $tap_width - $tap_gap}]
set tap_west [expr {0.4 * $spare}]
set tap_east [expr {$tap_west + $tap_width + $tap_gap}]

# Capture banks, west, both pairs facing the transform channel
set cap_gap [expr {2 * $halo}]
set cap_width [width $cap_rx_e]
place_memory $cap_rx_e 0 0 MX
place_memory $cap_rx_o [expr {$cap_width + $cap_gap}] 0 MX
set y [expr {$cap_height + $transform_channel}]
place_memory $cap_tx_e 0 $y R0
place_memory $cap_tx_o [expr {$cap_width + $cap_gap}] $y R0

# Tap banks face the spine: even lanes from above, odd lanes from below
set lower_y [expr {$y + $cap_height + $back_gap}]
set upper_y [expr {$lower_y + $lower_height + $spine_channel}]
foreach tap $taps lane_x [list $tap_west $tap_west $tap_east $tap_east] lane [list 0 1 2 3] {
    if {$tap eq ""} {
        break
    }
    if {$lane % 2 == 0} {
        place_memory $tap $lane_x $upper_y R0
    } else {
        place_memory $tap $lane_x $lower_y MX
    }
}

# Spectral memories on the north edge
set north_y [expr {$core_height - $north_height}]
place_memory $xspec 0 $north_y R0
place_memory $aspec [expr {[width $xspec] + $entry_gap + 2 * $halo}] $north_y R0
if {$prev_in_north} {
    place_memory $prev [expr {$core_width - [width $prev] - $edge_margin}] $north_y R0
} else {
    place_memory $prev $tap_east $lower_y MX
}

# Rows, cut around the memories with their keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of each memory's halo during global placement too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set keep_out [expr {int($halo * $dbu)}]
        odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
    }
}

write_db $::env(FLOORPLAN_DIR)/1_floorplan.odb
