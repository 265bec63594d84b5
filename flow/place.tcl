# Placement

source flow/config.tcl
source flow/libraries.tcl
read_db $::env(FLOORPLAN_DIR)/3_grid.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/pad_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave pads, scan flops, latches and clock gates out of repair
set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_routing_layers -signal $signal_layers

# Keep the clock muxes and root clock gates as the source places them
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells *u_mux_*u_cell]

global_placement -timing_driven -routability_driven -density $place_density

# Put each DAC data pin's output gate, the two registers behind it and the buffers between them
# beside the pin's pad. Their only timing is the pin budget, which the placer spends on wire: it
# left them mid-die on the larger core, 1.2 ns of wire from their pads at the slow corner. Their
# inputs come from the DAC FIFO a sample period ahead.
set core [$block getCoreArea]
set step [expr {int(12.0 * $dbu)}]
foreach port [get_ports dac_data*] {
    set pad_pin [core_pin [get_full_name $port]]
    set pad_box [[$pad_pin getInst] getBBox]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set x [expr {[$core xMax] - $step}]

    # Walk back from the pad through buffers and the output gate to the registers
    set stage {}
    set nets [list [$pad_pin getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || $driver in $stage} {
                continue
            }
            set kind [[$driver getMaster] getName]
            if {[string match sg13g2_sdfrbp* $kind]} {
                lappend stage $driver
            } elseif {[regexp {^sg13g2_(buf|inv|xor2|xnor2)_} $kind]} {
                lappend stage $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    foreach inst $stage {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x - $step}]
    }
    puts "DAC pin [get_full_name $port]: [llength $stage] cells beside its pad"
}

# Scan chains

# Sort the scan flops into groups that follow each other in every chain: falling-edge flops first,
# then the sample clock's, the SPI clock's and the core clock's. A chain then steps from one
# functional clock to another only where a crossing bound covers the path, and it ends on the core
# clock, against which the scan outputs are timed.
set groups {falling clk_sample clk_spi clk_core}
set members [dict create falling {} clk_sample {} clk_core {} clk_spi {}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set group [get_name [lindex [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] 0]]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_inv_} [[[$iterm getInst] getMaster] getName]]} {
            set group falling
        }
    }
    set box [$inst getBBox]
    dict lappend members $group [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $inst]
}
dict for {group flops} $members {
    puts "Scan flops in group $group: [llength $flops]"
}

# Order a strip of flops up its west half and down its east half, in bands 20 um tall that
# alternate direction, so that the chain starts and ends near the south scan pads
proc serpentine {flops} {
    set flops [lsort -real -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lrange $flops 0 [expr {$half - 1}]]
    set east [lrange $flops $half end]
    set order {}
    foreach side [list $west $east] direction {1 -1} {
        set bands {}
        foreach flop $side {
            dict lappend bands [expr {int([lindex $flop 1] / 20.0)}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set band [lsort -real -index 0 [dict get $bands $key]]
            if {$turn % 2 == 1} {
                set band [lreverse $band]
            }
            lappend order {*}$band
            incr turn
        }
    }
    return $order
}

# Share each group out in strips from west to east. The scan pads sit on the south side in the
# order 3 to 0, so the westmost strip goes to chain 3. The extra flops of uneven shares go to the
# chains that are shortest so far, which keeps the chains within one flop of each other.
set chains $scan_chains
set order [dict create]
set lengths [lrepeat $chains 0]
foreach group $groups {
    set flops [lsort -real -index 0 [dict get $members $group]]
    set extra [expr {[llength $flops] % $chains}]
    set shortest [lsort -integer -indices $lengths]
    set start 0
    for {set strip 0} {$strip < $chains} {incr strip} {
        set chain [expr {$chains - 1 - $strip}]
        set count [expr {[llength $flops] / $chains + ([lsearch $shortest $chain] < $extra)}]
        dict lappend order $chain {*}[serpentine [lrange $flops $start [expr {$start + $count - 1}]]]
        lset lengths $chain [expr {[lindex $lengths $chain] + $count}]
        incr start $count
    }
}

# Connect one flop's scan data to a net
proc scan_from {inst net} {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
}

# Find the net of a flop's output, made if the output is open
proc flop_output {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$pin getNet]
}

set test_mode_net [core_net test_mode]
set core [$block getCoreArea]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lmap entry [dict get $order $chain] {lindex $entry 2}]

    # End on no synchronizer's first stage, which would hold the chain's last value unsettled
    if {[string match *u_stage1 [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }

    set net [core_net "scan_in\[$chain\]"]
    foreach inst $flops {
        scan_from $inst $net
        set net [flop_output $inst]
    }

    # Drive the scan output pad from the last flop through a gate that test mode opens, in place
    # of its tie cell, so that the pad stays low and quiet in functional and BIST modes
    set out_pin [core_pin "scan_out\[$chain\]"]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $out_pin connect $gated
    set box [[$out_pin getInst] getBBox]
    $gate setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setPlacementStatus PLACED
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "Chain $chain: [llength $flops] flops"
}

# Timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an unconstrained endpoint. A forwarded clock's pin is that clock's source, and no
# endpoint of data.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
sta::with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
foreach line [lrange [split [string trim $report] \n] 1 end] {
    if {[string trim $line] ni $sources} {
        lappend unconstrained [string trim $line]
    }
}
if {[llength $unconstrained] > 0} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# Stop on a cell or memory whose supply pins miss the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(PLACE_DIR)/4_place_slack.txt
report_tns -digits 3 >> $::env(PLACE_DIR)/4_place_slack.txt
report_checks -path_delay max -group_path_count 20 -digits 3 -format full_clock_expanded \
    > $::env(PLACE_DIR)/4_place_paths.txt
report_design_area > $::env(PLACE_DIR)/4_place_area.txt

write_db $::env(PLACE_DIR)/4_place.odb
write_def $::env(PLACE_DIR)/$::env(DESIGN).def
write_verilog $::env(PLACE_DIR)/$::env(DESIGN).v

# Congestion of a first global route, after the database is saved without it
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -allow_congestion -congestion_report_file $::env(PLACE_DIR)/4_place_congestion.rpt
