# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the supply grid on the floorplan, and the cells without it once they are placed
if {$::env(PICTURE_SUPPLIES)} {
    save_image -width 1600 $::env(PICTURE_PNG)
} else {
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(PICTURE_PNG)
}
