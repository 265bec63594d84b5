# Scan flop swap

# This runs ahead of the power grid, because the kit's own scan replacement crashes once the
# grid is built.
source flow/libraries.tcl
read_db $::env(FLOORPLAN_DIR)/1_floorplan.odb

set block [ord::get_db_block]

source flow/pad_nets.tcl
set scan_enable [core_net scan_en]

# Replace each flop by its scan twin under the same name. The twin has two pins more, so the
# instance is made anew. Its scan data takes the functional data until the chains are stitched
# after placement, which keeps both modes alike meanwhile.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp} $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets D]
    incr swapped
}
puts "Swapped $swapped flops for their scan twins"

global_connect
write_db $::env(FLOORPLAN_DIR)/2_scan.odb
