# Clock trees

source flow/config.tcl
source flow/modes.tcl
read_corner_views
read_db $::env(PLACE_DIR)/4_place.odb
read_modes 0
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/pad_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {
    sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_routing_layers -signal $signal_layers

# Keep the clock muxes and the root clock gates, one at the root of each unit's branch and of
# each memory's clock
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells *u_mux_*u_cell]

# Move each memory's clock gate beside the memory's clock pin, which lies on its pin edge, so
# that the gate drives the memory over a short wire
set moved 0
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set gate [$block findInst [get_full_name $cell]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "A_CLK"} {
            set box [$iterm getBBox]
            $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr moved
        }
    }
}
detailed_placement
puts "Moved $moved memory clock gates to their memories"

# Build the trees. IHP's Liberty limits every net to a fanout of 8, clock nets too. Buffers
# 500 um apart keep the trunk from the north clock pad to the far units short.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -distance_between_buffers 500 -max_skew 0.18

# Clock each memory early. The memories sample address and enables late inside (hold 0.85 to
# 1.0 ns at the slow corner, negative address setup), and their read data binds, so the memory's
# clock gate takes its clock six buffers up the trunk, 0.3 to 0.7 ns ahead of the registers, the
# memory hangs on the gate's first buffer, and as many buffers delay the registers behind the
# gate back to the tree.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[clock_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Remove the buffers that a move leaves without a load
proc prune {net} {
    while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set upper [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}

proc fanout {net} {
    expr {[llength [$net getITerms]] - 1}
}

# Find the clock net a number of buffers up the tree from a net, as far as the nets have room
# under the fanout limit, and the number of buffers found
proc trunk_net {net levels} {
    set found 0
    while {$found < $levels} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        if {[fanout $upper] >= 8} {
            break
        }
        set net $upper
        incr found
    }
    return [list $net $found]
}

set trunk_levels $memory_trunk_levels
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set gate [$block findInst [get_full_name $cell]]
    set root [[$gate findITerm GCLK] getNet]
    set memory_pins [lsearch -all -inline -regexp [lmap iterm [clock_loads $root] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : ""}
    }] {.}]
    if {[llength $memory_pins] == 0} {
        continue
    }

    # Hang the memory on the first buffer behind its gate
    set first [lsearch -inline -regexp [lmap iterm [$root getITerms] {
        expr {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : ""}
    }] {.}]
    set early [expr {$first eq "" ? $root : [[$first findITerm X] getNet]}]
    if {[fanout $early] + [llength $memory_pins] > 8} {
        set early $root
    }
    foreach iterm $memory_pins {
        set leaf [$iterm getNet]
        if {$leaf eq $early} {
            continue
        }
        $iterm disconnect
        $iterm connect $early
        prune $leaf
    }

    # Take the gate's clock up the trunk
    set clock_pin [$gate findITerm CLK]
    lassign [trunk_net [$clock_pin getNet] $trunk_levels] net levels

    # Delay the registers behind the gate by as many buffers, so that they stay with the tree
    set register_pins [lmap iterm [$early getITerms] {
        expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? [$iterm getName] : ""}
    }]
    set register_pins [lsearch -all -inline -regexp $register_pins {.}]
    set box [[net_driver $early] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set level 0} {$level < $levels} {incr level} {
        set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $register_pins] \
            -location $location -buffer_name memory_clock_delay -net_name memory_clock_delay]
        set register_pins [list "[get_full_name $delay]/A"]
    }

    set leaf [$clock_pin getNet]
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setDoNotTouch 1
    prune $leaf
    puts "Memory clock gate [$gate getName] moved $levels buffers up the trunk"
}

# Forward the DAC clock from four buffers up the sample clock's tree. The DAC data registers sit
# at the leaves, so the data leaves after the forwarded edge at both corners, although the pads
# pass a falling edge faster than a rising one.
set forward_pin [core_pin dac_clk]
set leaf [$forward_pin getNet]
lassign [trunk_net $leaf 4] net levels
$forward_pin disconnect
$forward_pin connect $net
prune $leaf
puts "DAC clock moved $levels buffers up the sample clock's tree"

# Delay each DAC data pin by one delay cell as well, which the fast corner's hold at the pins
# needs, and keep it through the repairs, which see hold there wrongly with both corners loaded.
# The longest cell leaves about 0.2 ns of hold at the fast corner, so the chip's Liberty view,
# which cannot credit the clock path shared with dac_clk, still meets hold.
foreach port [get_ports dac_data*] {
    set pad_pin [core_pin [get_full_name $port]]
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [get_pins "[[$pad_pin getInst] getName]/[[$pad_pin getMTerm] getName]"] \
        -buffer_name dac_data_delay -net_name dac_data_delay]
    set_dont_touch $delay
}

# Take the SPI domain's scan clock some buffers up the core clock's trunk from the leaf that the
# tree gave it. In shift mode MOSI's hold counts against that clock, and the delay cells that its
# hold needs stand in the functional path as well, where MOSI has 5 ns of the SPI period. Each
# buffer taken off the scan clock takes about two off MOSI's functional path at the slow corner.
# The SPI registers stay within the port skew bound of shift mode, and the scan links out of the
# SPI domain take the hold cells instead.
set spi_mux [get_cells u_core/u_clk_rst/u_mux_spi/u_cell]
set mux_inst [$block findInst [get_full_name $spi_mux]]
set scan_pin [$mux_inst findITerm A1]
set leaf [$scan_pin getNet]
lassign [trunk_net $leaf $spi_scan_trunk_levels] net levels
$mux_inst setDoNotTouch 0
$scan_pin disconnect
$scan_pin connect $net
$mux_inst setDoNotTouch 1
prune $leaf
puts "SPI scan clock moved $levels buffers up the core clock's trunk"

# Delay the SPI clock pin's branch into the SPI clock mux by eight buffers, about 1.0 ns at the
# slow corner and 0.4 ns at the fast. MOSI reaches the SPI registers behind the delay cells that
# its hold against the scan clock needs in shift mode (about 3 ns at the slow corner), and its
# frame's last bit has 5 ns of the SPI period left. The later functional SPI clock adds its delay
# to that setup, while shift mode, clocked through the mux's other input, keeps its hold. Paths
# from the SPI registers to MISO have about 50 ns in hand, and the crossings are bound without
# latency.
set box [$mux_inst getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
set load_pins [get_pins [get_full_name $spi_mux]/A0]
unset_dont_touch $spi_mux
for {set level 0} {$level < 8} {incr level} {
    set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location $location \
        -buffer_name spi_clock_delay -net_name spi_clock_delay]
    set load_pins [get_pins "[get_full_name $delay]/A"]
}
set_dont_touch $spi_mux
puts "SPI clock pin's branch delayed by 8 buffers ahead of its mux"
detailed_placement

# Give a buffer to each clock net that still drives registers straight from a pad, mux or gate,
# where a tree has only a few registers
set clock_roots {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1 || ref_name =~ sg13g2_IOPadIn"] {
    lappend clock_roots [$block findInst [get_full_name $cell]]
}
foreach cell [get_cells *u_mux_*u_cell] {
    lappend clock_roots [$block findInst [get_full_name $cell]]
}
foreach inst $clock_roots {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* [$master getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            puts "Clock net [$net getName] drives $registers registers with no tree: buffer it"
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name clock_leaf -net_name clock_leaf
        }
    }
}

# Time every mode on the built trees. Port budgets count from the clock pins, so the repairs
# below see the trees' latency at the ports.
propagate_clocks

# Repair slew and load, the test pins' nets included, then setup at the slow corner and hold at
# both, in every mode, with 0.1 ns of hold in hand, which the memories' inputs need
estimate_parasitics -placement
repair_design_with_test_nets -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Stop on a cell or memory whose supply pins miss the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CTS_DIR)/5_cts.odb
write_def $::env(CTS_DIR)/$::env(DESIGN).def
