# Timing modes and corners

# Sign-off times each mode of the chip on its own constraints: functional, scan shift and memory
# BIST. The layout's repairs see them all at once, each at the slow and the fast corner, so that
# hold at the ports in shift mode is mended where the functional constraints leave it alone.
set timing_modes {func shift bist}

# Read the slow views, then the fast ones. Cells take their pins from the first and each scene
# takes its delays from its own list.
proc read_corner_views {} {
    foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty $lib
    }
}

# Read each mode's constraints and give it a scene at each corner. Ahead of the clock trees the
# clocks stay ideal; behind them every clock is propagated.
proc read_modes {tree_built} {
    foreach mode $::timing_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $::timing_modes {
        set_mode $mode
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }

        # Keep the DAC pins out of the repairs' hold. The forwarded DAC clock's latency mixes
        # both corners in one session, which shows hold misses there that one corner at a time
        # does not. The stage reports judge those pins one corner at a time.
        set_false_path -hold -to [get_ports dac_data*]
    }
    foreach mode $::timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    set_mode func
}

# Propagate every mode's clocks once the trees are built
proc propagate_clocks {} {
    foreach mode $::timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Repair the nets of the test pins as well, with parasitics from the placement or the global
# routes and the repair's own margins. Case analysis holds test_mode and scan_en constant in every
# mode, so the timer gives their nets no slew, while the sign-off judges their slew all the same (a
# memory clock gate's scan enable was seen at 2.64 ns and 2.71 ns against 2.51).
proc repair_design_with_test_nets {estimate args} {
    set pins [get_ports {test_mode scan_en}]
    foreach mode $::timing_modes {
        set_mode $mode
        unset_case_analysis $pins
    }
    set_mode func

    # Estimate again: the nets that were constant have no parasitics until then
    estimate_parasitics $estimate
    repair_design {*}$args

    # Restore each mode's case analysis from its constraints
    foreach mode $::timing_modes {
        set_mode $mode
        set file [open constraints/$mode.sdc]
        foreach line [split [read $file] "\n"] {
            if {[string match "set_case_analysis *" $line]} {
                eval $line
            }
        }
        close $file
    }
    set_mode func
}

