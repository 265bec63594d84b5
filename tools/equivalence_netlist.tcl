# Placed netlist for the equivalence check

read_db $::env(PLACE_DIR)/4_place.odb
set block [ord::get_db_block]

# The RTL ties the scan outputs low, so tie the scan output pads low in a copy of the netlist
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        set core_pin [$pad findITerm c2p]
        if {$core_pin eq "NULL"} {
            continue
        }
        $core_pin disconnect
        set tie [odb::dbInst_create $block $tie_low "[$pad getName]_tie"]
        set tie_net [odb::dbNet_create $block "[$pad getName]_low"]
        [$tie findITerm L_LO] connect $tie_net
        $core_pin connect $tie_net
    }
}

# The checker passes no constant through a pad, so hold the scan flops' scan enable low behind the
# scan_en pad, which the clock gates still read as the RTL does
set tie [odb::dbInst_create $block $tie_low scan_enable_tie]
set scan_enable_low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L_LO] connect $scan_enable_low
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SCE]
        $pin disconnect
        $pin connect $scan_enable_low
    }
}

# Leave out the cells that have no logic: bond pads, corners and pad fillers
foreach inst [$block getInsts] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(EQUIV_NETLIST)
