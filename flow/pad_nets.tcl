# Core side of the pads

# Find the core-side pin of a port's pad
proc core_pin {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            foreach pin {p2c c2p} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    return [$inst findITerm $pin]
                }
            }
        }
    }
    error "no pad on port $port"
}

# Find the net on the core side of a port's pad, made if the pad's pin is open
proc core_net {port} {
    set pin [core_pin $port]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} $port]_core"]
    }
    return [$pin getNet]
}
