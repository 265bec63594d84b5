# Netlist copy for the equivalence check

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(EQUIV_SOURCE)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]

# Find the core-side pin of the pad on a port
proc pad_pin {port pin_name} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pin [[$iterm getInst] findITerm $pin_name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    error "no pad with pin $pin_name on port $port"
}

# Drive a net from a new tie-low cell
proc tie_low {net name} {
    set tie [odb::dbInst_create [ord::get_db_block] $::tie_low $name]
    [$tie findITerm L_LO] connect $net
}

# Hold the core side of the scan_en pad low. The checker holds constants only at top inputs and
# passes none through a pad, so the constant goes where the pad would pass it, and every scan flop
# and clock gate behind it reads it through the wiring under check.
set scan_enable [pad_pin scan_en p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    error "the scan_en pad drives nothing"
}
$scan_enable disconnect
tie_low $scan_enable_net scan_enable_tie
puts "Held [llength [$scan_enable_net getITerms]] pins of [$scan_enable_net getName] low"

# Tie the scan output pads low, as the RTL does, so that the chains are not compared
foreach chain {0 1 2 3} {
    set pin [pad_pin "scan_out\[$chain\]" c2p]
    $pin disconnect
    set net [odb::dbNet_create $block "scan_out_${chain}_low"]
    tie_low $net "scan_out_${chain}_tie"
    $pin connect $net
}

# Leave out the cells that hold no logic: bond pads, corners and pad fillers
set dropped 0
foreach inst [$block getInsts] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "Left out $dropped bond pads, corners and pad fillers"

write_verilog $::env(EQUIV_NETLIST)
