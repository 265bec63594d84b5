# Trial, not part of any release: the slits ECO's database with the east strap of one VSS
# spoke's part inside its pad cut back to the part's released east end, to see whether the
# part's widening moves the worst TopVia2 cut of petunia3 (run record "Slits in the supply
# spokes", section Before and after). Writes a DEF alone, for make ir-em POWER_STAGE=<folder>.
#
#   TRIAL_DB_IN   the ECO's database (build/petunia3/slits/petunia.odb)
#   TRIAL_DEF     the DEF to write
#   TRIAL_BOX     the strap's drawn box in um, x1 y1 x2 y2
#   TRIAL_X2      its new east end in um

read_db $::env(TRIAL_DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box_um $::env(TRIAL_BOX)
set wanted [lmap value $box_um {expr {round($value * $units)}}]
set new_x2 [expr {round($::env(TRIAL_X2) * $units)}]

set found {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
            && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $wanted} {
            lappend found [list $swire $box]
        }
    }
}
if {[llength $found] != 1} {
    error "[llength $found] VSS TopMetal1 shapes at ($box_um) um, one expected"
}
lassign [lindex $found 0] swire box
set layer [$box getTechLayer]
set type [$box getWireShapeType]
lassign $wanted x1 y1 x2 y2
odb::dbSBox_destroy $box
odb::dbSBox_create $swire $layer $x1 $y1 $new_x2 $y2 $type
puts "VSS TopMetal1 ($box_um) um cut back to an east end of $::env(TRIAL_X2) um"
write_def $::env(TRIAL_DEF)
