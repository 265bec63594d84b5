# Slack of the paths that the readout change can touch

source flow/config.tcl
source flow/modes.tcl
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Take the sign-off's extraction where there is one, else the kit's rules
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
}

# Load and accumulate leg: into the correlator's accumulators. Readout: from the lag index through
# the lane's mux and saturation to the host write data.
set groups [list \
    accumulate [get_pins -hierarchical {*g_corr*accumulator*/D}] {} \
    readout [get_pins -hierarchical {*u_spec/rx_host_wdata*/D}] [get_pins -hierarchical {*u_spec/corr_idx*/CLK}]]

set out [open $::env(PATHS_REPORT) w]
puts $out "Corner $corner, functional mode, [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne "" ? "sign-off extraction" : "kit's extraction rules"}]"
foreach {name endpoints startpoints} $groups {
    if {[llength $endpoints] == 0} {
        error "no endpoints for $name"
    }
    foreach {side word} {max setup min hold} {
        if {[llength $startpoints]} {
            set paths [find_timing_paths -path_delay $side -from $startpoints -to $endpoints -sort_by_slack]
        } else {
            set paths [find_timing_paths -path_delay $side -to $endpoints -sort_by_slack]
        }
        set path [lindex $paths 0]
        if {$path eq ""} {
            error "no $word path for $name"
        }
        puts $out [format "%-10s %-6s %8.3f ns  %s to %s" $name $word [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
close $out
