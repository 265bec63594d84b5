# ECO removal of fill and decaps

read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]

# Take out every fill and decap cell, so that the new cells find free sites
set removed [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        dict incr removed $master
        odb::dbInst_destroy $inst
    }
}
dict for {master count} $removed {
    puts "Removed $count $master"
}

write_db $::env(ECO_OUT_DB)
