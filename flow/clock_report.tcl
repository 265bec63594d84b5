# Clock tree report at one corner and mode

# Load one corner and one mode alone, as the sign-off times them: with several corners in one
# session a forwarded clock's latency mixes them.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics. Their names hold slashes, so the SPEF's own divider applies
# while it is read.
set spef $::env(CLOCK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "Loaded the $corner corner in $mode mode"

set block [ord::get_db_block]
sta::find_timing_cmd 1

# Name the kind of each cell on a clock path
proc cell_kind {instance} {
    set cell [$instance liberty_cell]
    set name [$cell name]
    if {[string match sg13g2_IOPad* $name]} {
        return pad
    } elseif {[string match sg13g2_*gcp_* $name]} {
        return gate
    } elseif {[string match sg13g2_mux2_* $name]} {
        return mux
    } elseif {[$cell is_inverter]} {
        return inverter
    } elseif {[string match memory_clock_delay* [get_name $instance]]} {
        return delay
    } elseif {[$cell is_buffer]} {
        return buffer
    }
    return logic
}

# Find the late arrival of a clock at a pin, as a list of the latency in ns, the edge at the
# clock's source and the path. The path's tag is the only place where the timer names that
# source edge.
proc clock_arrival {pin transitions clock {source_edge ""}} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition $transitions {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp { [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> name edge] || $name ne [get_name $clock]} {
                continue
            }
            if {$source_edge ne "" && $edge ne $source_edge} {
                continue
            }
            set edge_time [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
            set latency [expr {([$path arrival] - $edge_time) * 1e9}]
            if {$found eq "" || $latency > [lindex $found 0]} {
                set found [list $latency $edge $path]
            }
        }
        $paths finish
    }
    return $found
}

# List the cells of a clock path from the root, without the sink's own
proc path_cells {path} {
    set sink [[$path pin] instance]
    set cells {}
    foreach pin [lreverse [$path pins]] {
        set instance [$pin instance]
        if {$instance eq $sink || [$instance liberty_cell] eq "NULL"} {
            continue
        }
        if {[lindex $cells end] ne $instance} {
            lappend cells $instance
        }
    }
    return $cells
}

# Find the edge on which a register or memory clock pin captures
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set transition ""
    while {$transition eq "" && [$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $transition
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc short_name {name} {
    regsub {^u_core/} [regsub {/u_cell$} $name {}] {}
}

# Measure every clock sink
# Each record holds the clock, the sink pin, whether a memory owns it, its latency, its depth,
# its branch (the first clock gate or mux from the root), its path, the clock's edge at the
# source and the cells ahead of the branch.
set records {}
set unmeasured 0
foreach pin [all_registers -clock_pins] {
    set transition [active_edge $pin]
    if {$transition eq ""} {
        continue
    }
    set memory [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    foreach clock [get_property $pin clocks] {
        set found [clock_arrival $pin $transition $clock]
        if {$found eq ""} {
            incr unmeasured
            continue
        }
        lassign $found latency edge path
        set cells [path_cells $path]
        set branch root
        set trunk [llength $cells]
        for {set index 0} {$index < [llength $cells]} {incr index} {
            if {[cell_kind [lindex $cells $index]] in {gate mux}} {
                set branch [short_name [get_name [lindex $cells $index]]]
                set trunk $index
                break
            }
        }
        lappend records [list [get_name $clock] $pin $memory $latency [llength $cells] $branch $path $edge $trunk]
    }
}
puts "Measured [llength $records] clock sinks, $unmeasured clock pins without an arrival of their clock"
if {[llength $records] == 0} {
    error "no clock sink has a clock arrival"
}

# Sum up a group of records as one table row
proc summary {label records} {
    if {[llength $records] == 0} {
        return [format "%-36s %6d" $label 0]
    }
    set latencies [lmap record $records { lindex $record 3 }]
    set depths [lmap record $records { lindex $record 4 }]
    set trunks [lmap record $records { lindex $record 8 }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    format "%-36s %6d %7.3f %7.3f %7.3f %7.3f %5d %5d %5d %5d" $label [llength $records] $low [median $latencies] \
        $high [expr {$high - $low}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [tcl::mathfunc::min {*}$trunks] [tcl::mathfunc::max {*}$trunks]
}

# Sum up registers and memories, each edge of the source apart where both occur
proc edge_rows {label records} {
    set edges [lsort -unique [lmap record $records { lindex $record 7 }]]
    if {[llength $edges] < 2} {
        return [list [summary $label $records]]
    }
    lmap edge $edges {
        summary "$label, [expr {$edge eq "^" ? "rise" : "fall"}]" [lsearch -all -inline -exact -index 7 $records $edge]
    }
}

# Write the report aside and move it in place at the end, so that a failed run leaves none
set out [open $::env(CLOCK_REPORT).new w]
puts $out "Clock trees at the $corner corner in $mode mode"
puts $out "Layout [file normalize $::env(CLOCK_DB)]"
puts $out "Parasitics [file normalize $spef]"
puts $out "Latency is the late arrival of each sink's capturing edge less that edge at the clock's source, in ns,"
puts $out "with the constraints' late derate on cells and wires as the sign-off times it."
puts $out "Skew is the largest less the smallest latency. Depth counts the cells from the root to the sink,"
puts $out "trunk those ahead of the first clock gate or mux: pad, buffers and inverters. Rows split by the"
puts $out "clock's edge at the source (rise, fall) where the sinks capture on both."
puts $out "Clock pins without an arrival of their clock: $unmeasured"
set header [format "%-36s %6s %7s %7s %7s %7s %11s %11s" Sinks Count Min Median Max Skew Depth Trunk]

# Report each clock at registers and memories
foreach clock [lsort -command {apply {{a b} { string compare [get_name $a] [get_name $b] }}} [all_clocks]] {
    set name [get_name $clock]
    set mine [lsearch -all -inline -exact -index 0 $records $name]
    puts $out ""
    puts $out "Clock $name, period [format %.3f [expr {[$clock period] * 1e9}]] ns"
    puts $out $header
    puts $out [join [edge_rows registers [lsearch -all -inline -exact -index 2 $mine 0]] \n]
    puts $out [join [edge_rows memories [lsearch -all -inline -exact -index 2 $mine 1]] \n]

    # Report a forwarded clock at its own pin. The timer carries only the forwarded clock there,
    # so the depth comes from its master's path to the pad that drives the pin.
    if {[$clock is_generated]} {
        foreach source [$clock sources] {
            set drivers [list $source]
            if {[$source is_top_level_port]} {
                set drivers {}
                foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
                    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    if {$pin ne "" && [$pin is_driver]} {
                        lappend drivers $pin
                    }
                }
            }
            foreach transition {rise fall} {
                set found [clock_arrival $source $transition $clock]
                if {$found eq ""} {
                    continue
                }
                set line [format "Forwarded at pin %s: %s %.3f ns" [get_full_name $source] $transition [lindex $found 0]]
                foreach driver $drivers {
                    foreach master [all_clocks] {
                        set path [lindex [clock_arrival $driver $transition $master [lindex $found 1]] 2]
                        if {![$master is_generated] && $path ne ""} {
                            append line [format ", depth %d from %s with its pad" [expr {[llength [path_cells $path]] + 1}] \
                                [get_name $master]]
                        }
                    }
                }
                puts $out $line
            }
        }
    }

    # Split the sinks by branch
    set branches [lsort -unique [lmap record $mine { lindex $record 5 }]]
    if {[llength $branches] > 1} {
        puts $out "Branches of $name, by the first clock gate or mux from the root, registers and memories"
        puts $out $header
        foreach branch $branches {
            puts $out [join [edge_rows $branch [lsearch -all -inline -exact -index 5 $mine $branch]] \n]
        }
    }
}

# List each memory clock pin
puts $out ""
puts $out "Memory clock pins"
puts $out [format "%-34s %-10s %8s %5s  %s" Pin Clock Latency Depth Branch]
set memory_pins [lmap record [lsearch -all -inline -exact -index 2 $records 1] {
    linsert $record 1 [get_full_name [lindex $record 1]]
}]
foreach record [lsort -index 1 $memory_pins] {
    lassign $record clock name pin memory latency depth branch
    puts $out [format "%-34s %-10s %8.3f %5d  %s" [short_name $name] $clock $latency $depth $branch]
}

# Walk a clock path's cells from the root, as a list of stages: the cell, its kind, its output
# net, the fanout of that net, the distance to the next cell on the path, the wire delay into
# the cell, the cell's delay and the latency at its output. A last stage holds the sink's wire.
proc path_stages {path clock source_edge} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [lreverse [$path pins]]
    set stages {}
    set previous 0.0
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set input [lindex $pins $index]
        set output [lindex $pins $index+1]
        set instance [$input instance]
        if {[$output instance] ne $instance || [$instance liberty_cell] eq "NULL"} {
            continue
        }
        set input_latency [lindex [clock_arrival $input {rise fall} $clock $source_edge] 0]
        set output_latency [lindex [clock_arrival $output {rise fall} $clock $source_edge] 0]
        set net [[sta::sta_to_db_pin $output] getNet]
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set step 0.0
        set next [lindex $pins $index+2]
        if {$next ne "" && ![$next is_top_level_port]} {
            lassign [[sta::sta_to_db_inst $instance] getLocation] x y
            lassign [[sta::sta_to_db_inst [$next instance]] getLocation] next_x next_y
            set step [expr {(abs($x - $next_x) + abs($y - $next_y)) / double($dbu)}]
        }
        lappend stages [list $instance [cell_kind $instance] [$net getName] $fanout $step \
            [expr {$input_latency - $previous}] [expr {$output_latency - $input_latency}] $output_latency]
        set previous $output_latency
    }
    set sink_latency [lindex [clock_arrival [$path pin] {rise fall} $clock $source_edge] 0]
    lappend stages [list [$path pin] sink "" 0 0.0 [expr {$sink_latency - $previous}] 0.0 $sink_latency]
}

# Count a path's cells and their delay by kind, with its wires' delay. Buffers ahead of the
# first clock gate or mux count as trunk, the others as branch, each with those that drive a
# single cell in parentheses.
proc kind_totals {stages} {
    set totals [dict create]
    set place trunk
    set wires 0.0
    foreach stage $stages {
        lassign $stage instance kind net fanout step wire delay
        set wires [expr {$wires + $wire}]
        if {$kind in {gate mux}} {
            set place branch
        }
        if {$kind in {buffer inverter}} {
            set kind "$place $kind"
        }
        dict incr totals "$kind count"
        dict incr totals "$kind single" [expr {$fanout == 1}]
        set sum [expr {[dict exists $totals "$kind ns"] ? [dict get $totals "$kind ns"] : 0.0}]
        dict set totals "$kind ns" [expr {$sum + $delay}]
    }
    set line ""
    foreach kind {pad "trunk buffer" "trunk inverter" mux gate "branch buffer" "branch inverter" delay logic} {
        if {![dict exists $totals "$kind count"]} {
            continue
        }
        set count [dict get $totals "$kind count"]
        if {[string match *buffer $kind] || [string match *inverter $kind]} {
            set count "$count ([dict get $totals "$kind single"])"
        }
        append line [format "%s %s %.3f, " $kind $count [dict get $totals "$kind ns"]]
    }
    format "%swires %.3f" $line $wires
}

# Read the routed length of nets from the router's own count
proc routed_lengths {nets file} {
    report_wire_length -net $nets -detailed_route -file $file
    set lengths {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 3 && [string is double -strict [lindex $line 2]]} {
            dict set lengths [lindex $line 1] [lindex $line 2]
        }
    }
    close $channel
    file delete $file
    return $lengths
}

# Print a path stage by stage
proc print_path {out title record} {
    lassign $record clock sink memory latency depth branch path edge
    set clock [get_clocks $clock]
    set stages [path_stages $path $clock $edge]
    set nets [lmap stage [lrange $stages 0 end-1] { lindex $stage 2 }]
    set lengths [routed_lengths $nets $::env(CLOCK_REPORT).wires]
    puts $out ""
    puts $out [format "%s of %s: %s, %.3f ns from the source %s, depth %d" $title [get_name $clock] \
        [short_name [get_full_name $sink]] $latency [expr {$edge eq "^" ? "rise" : "fall"}] $depth]
    puts $out [format "%-36s %-16s %-8s %6s %8s %8s %7s %7s %7s" Cell Master Kind Fanout "Net um" "Next um" Wire Cell Latency]
    foreach stage [lrange $stages 0 end-1] {
        lassign $stage instance kind net fanout step wire delay total
        set length [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : 0.0}]
        puts $out [format "%-36s %-16s %-8s %6d %8.1f %8.1f %7.3f %7.3f %7.3f" [short_name [get_name $instance]] \
            [[$instance liberty_cell] name] $kind $fanout $length $step $wire $delay $total]
    }
    lassign [lindex $stages end] pin kind net fanout step wire delay total
    puts $out [format "%-36s %-16s %-8s %6s %8s %8s %7.3f %7s %7.3f" sink "" "" "" "" "" $wire "" $total]
    puts $out "Cells and ns by kind, single-load buffers in parentheses: [kind_totals $stages]"
}

# Trace the latest and earliest register, the latest register of the largest gated branch and
# the latest memory pin of each clock
foreach clock [lsort -unique [lmap record $records { lindex $record 0 }]] {
    set mine [lsearch -all -inline -exact -index 0 $records $clock]
    set registers [lsort -real -index 3 [lsearch -all -inline -exact -index 2 $mine 0]]
    set memories [lsort -real -index 3 [lsearch -all -inline -exact -index 2 $mine 1]]
    if {[llength $registers]} {
        print_path $out "Latest register" [lindex $registers end]
        print_path $out "Earliest register" [lindex $registers 0]
    }
    set branches [lsort -unique [lmap record $registers { lindex $record 5 }]]
    set largest {}
    foreach branch [lsearch -all -inline -not -exact $branches root] {
        set members [lsearch -all -inline -exact -index 5 $registers $branch]
        if {[llength $members] > [llength $largest]} {
            set largest $members
        }
    }
    if {[llength $largest] && [llength $branches] > 1} {
        print_path $out "Latest register of the largest branch" [lindex $largest end]
    }
    if {[llength $memories]} {
        print_path $out "Latest memory pin" [lindex $memories end]
    }

    # Count the latest register's path of each branch by kind
    if {[llength $branches] > 1} {
        puts $out ""
        puts $out "Latest register of each branch of $clock: latency, depth, cells and ns by kind"
        foreach branch $branches {
            set record [lindex [lsearch -all -inline -exact -index 5 $registers $branch] end]
            lassign $record name sink memory latency depth branch path edge
            set totals [kind_totals [path_stages $path [get_clocks $name] $edge]]
            puts $out [format "%-28s %6.3f %3d  %s" $branch $latency $depth $totals]
        }
    }
}
close $out
file rename -force $::env(CLOCK_REPORT).new $::env(CLOCK_REPORT)
puts "Clock report written to $::env(CLOCK_REPORT)"
