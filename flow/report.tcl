# Stage report at one corner

# Load one corner alone: in a session with both, a forwarded clock's latency mixes them. Each mode
# gets a scene of its own at that corner.
source flow/config.tcl
source flow/modes.tcl
set corner $::env(REPORT_CORNER)
set libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
foreach mode $timing_modes {
    define_scene $mode -mode $mode -liberty $libs
}
set_mode func

# Extract a routed layout with the kit's rules, estimate a placed one. The extraction reaches
# the timer only through a SPEF file that is read back.
if {$::env(REPORT_ROUTED)} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
set out [open $report w]
puts $out "Corner $corner"
foreach mode $timing_modes {
    foreach {side word} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $mode -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %8.3f [sta::time_sta_ui [$path slack]]]}]
        puts $out [format "%-6s %-6s WNS %8s ns" $mode $word $slack]
    }
}

# Count cells by kind
set block [ord::get_db_block]
set kinds [dict create]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr kinds memories
        continue
    }
    if {![$master isCore]} {
        continue
    }
    switch -glob -- $name {
        sg13g2_fill_* { set kind fill }
        sg13g2_decap_* { set kind decap }
        sg13g2_antennanp { set kind diodes }
        sg13g2_dlygate* { set kind "hold delays" }
        sg13g2_sdf* { set kind registers }
        sg13g2_buf_* - sg13g2_inv_* { set kind buffers }
        default { set kind logic }
    }
    if {$kind eq "buffers"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind "clock buffers"
            }
        }
    }
    dict incr kinds $kind
    if {$kind ni {fill decap}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
dict for {kind count} $kinds {
    puts $out [format "%-14s %7d" $kind $count]
}
puts $out [format "Cell area %.0f um2" $cell_area]
close $out

report_design_area
report_clock_skew -digits 3
foreach mode $timing_modes {
    puts "Mode $mode"
    report_checks -scenes $mode -path_delay max -group_path_count 10 -digits 3 -format end
    report_checks -scenes $mode -path_delay min -group_path_count 10 -digits 3 -format end
    report_checks -scenes $mode -path_delay max -digits 3 -format full_clock_expanded
    report_checks -scenes $mode -path_delay min -digits 3 -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
