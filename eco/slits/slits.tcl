# Slits in the supply spokes: a metal-only ECO on the top metals of the final database
#
# The kit's rule Slt.c marks any TopMetal1 or TopMetal2 piece wider than 30 um that has no slit.
# The grid draws each north and south supply spoke as one solid shape: VDD on TopMetal2, 65 um
# wide, VSS on TopMetal1, 40 um wide. This stage finds those shapes by query and draws each again
# as straps of at most 28 um, lengthwise along the current, with gaps of at least 2.8 um in the
# metal itself (the kit's slit layer is not used). A gap runs the spoke's whole length, through
# its part inside the I/O cell up to the pad's pin, and stops short of a row of via cuts only
# where the cuts lie within 1.4 um of the gap, so that every cut keeps its metal around it. A VSS
# spoke's part inside its pad spans the spoke within the pad's outline, so that no strap joins
# the pad through a neck. Nothing else changes: no cell, no via, no signal wire, no other supply
# shape.
#
# In:  SLITS_DB_IN, the final database
# Out: SLITS_DB, SLITS_DEF, SLITS_REPORT, a text of each spoke's old and new shapes, and
#      SLITS_SHAPES, the same shapes as a table (net, layer, old or new, box in um)

read_db $::env(SLITS_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The rule's width, and the straps' widest metal and narrowest gap
set rule_width [expr {round(30.0 * $dbu)}]
set strap_max [expr {round(28.0 * $dbu)}]
set gap_min [expr {round(2.8 * $dbu)}]
# Cuts this near a gap hold it back, and keep this much metal beyond their rows
set cut_reach [expr {round(1.4 * $dbu)}]
set cut_keep [expr {round(2.0 * $dbu)}]
# The kit's manufacturing grid
set grid [expr {round(0.005 * $dbu)}]

set report [open $::env(SLITS_REPORT) w]
set shapes [open $::env(SLITS_SHAPES) w]
puts $shapes "net,layer,state,x1,y1,x2,y2"
proc record {net layer state x1 y1 x2 y2} {
    global shapes
    puts $shapes "$net,$layer,$state,[um $x1],[um $y1],[um $x2],[um $y2]"
}
proc note {text} {
    global report
    puts $text
    puts $report $text
}
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_text {x1 y1 x2 y2} {
    return "([um $x1], [um $y1]) to ([um $x2], [um $y2])"
}

# Every supply pad, and the vias of every supply wire, for the queries below
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        lappend pads $inst
    }
}
set vias {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc overlaps {a1 a2 b1 b2} {
    return [expr {$a1 < $b2 && $b1 < $a2}]
}

# The pad that a spoke runs into: its outline meets the spoke's box
proc pad_of {x1 y1 x2 y2} {
    global pads
    foreach inst $pads {
        set box [$inst getBBox]
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
            return $inst
        }
    }
    return ""
}

# Columns of metal across a width: as few straps as keep each within strap_max, equal, on the grid
proc strap_columns {x1 x2} {
    global strap_max gap_min grid
    set width [expr {$x2 - $x1}]
    set count [expr {int(ceil(double($width + $gap_min) / ($strap_max + $gap_min)))}]
    set strap [expr {($width - ($count - 1) * $gap_min) / $count / $grid * $grid}]
    set gaps {}
    for {set i 1} {$i < $count} {incr i} {
        set g1 [expr {$x1 + $i * $strap + ($i - 1) * $gap_min}]
        lappend gaps [list $g1 [expr {$g1 + $gap_min}]]
    }
    # The last strap takes what the grid leaves
    return [list $strap $gaps]
}

# The stretches of a gap column where metal stays: the rows of cuts that lie within cut_reach of
# the gap, each with cut_keep of metal beyond it, inside y1 to y2
proc bridges {g1 g2 y1 y2} {
    global vias cut_reach cut_keep
    set spans {}
    foreach via $vias {
        lassign $via vx1 vy1 vx2 vy2
        if {[overlaps [expr {$g1 - $cut_reach}] [expr {$g2 + $cut_reach}] $vx1 $vx2] && [overlaps $y1 $y2 $vy1 $vy2]} {
            lappend spans [list [expr {max($y1, $vy1 - $cut_keep)}] [expr {min($y2, $vy2 + $cut_keep)}]]
        }
    }
    # Merge the stretches that touch
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span s1 s2
        if {[llength $merged] && $s1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($s2, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

# Draw a box of a spoke as straps: the box less its gap columns, with metal kept across each gap
# where cuts stand near it. Returns the number of shapes drawn.
proc draw_slit {swire layer x1 y1 x2 y2 gaps type} {
    set drawn 0
    set net [[$swire getNet] getName]
    set name [$layer getName]
    set left $x1
    foreach gap $gaps {
        lassign $gap g1 g2
        if {$g2 <= $x1 || $g1 >= $x2} {
            continue
        }
        set g1 [expr {max($g1, $x1)}]
        set g2 [expr {min($g2, $x2)}]
        if {$g1 > $left} {
            odb::dbSBox_create $swire $layer $left $y1 $g1 $y2 $type
            record $net $name new $left $y1 $g1 $y2
            incr drawn
        }
        foreach span [bridges $g1 $g2 $y1 $y2] {
            lassign $span s1 s2
            odb::dbSBox_create $swire $layer $g1 $s1 $g2 $s2 $type
            record $net $name new $g1 $s1 $g2 $s2
            note "    metal kept across the gap [box_text $g1 $s1 $g2 $s2], beside cuts"
            incr drawn
        }
        set left $g2
    }
    if {$x2 > $left} {
        odb::dbSBox_create $swire $layer $left $y1 $x2 $y2 $type
        record $net $name new $left $y1 $x2 $y2
        incr drawn
    }
    return $drawn
}

note "Slits in the supply spokes of [$block getName], from $::env(SLITS_DB_IN)"
note "Straps of at most [um $strap_max] um with gaps of [um $gap_min] um; cuts within [um $cut_reach] um of a gap keep [um $cut_keep] um of metal beyond their rows"

# The spokes: supply wires on TopMetal1 or TopMetal2, wider than the rule across both sides, whose
# box lies outside the core
set spokes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {[$box getDX] <= $rule_width || [$box getDY] <= $rule_width} {
                continue
            }
            if {[overlaps [$box xMin] [$box xMax] [$core xMin] [$core xMax]]
                && [overlaps [$box yMin] [$box yMax] [$core yMin] [$core yMax]]} {
                continue
            }
            lappend spokes [list $net $swire $box]
        }
    }
}
if {[llength $spokes] == 0} {
    error "no supply spoke wider than [um $rule_width] um outside the core"
}

set changed 0
foreach spoke $spokes {
    lassign $spoke net swire box
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[$box getDY] < [$box getDX]} {
        error "spoke [box_text $x1 $y1 $x2 $y2] runs across, not from a north or south pad"
    }
    set pad [pad_of $x1 $y1 $x2 $y2]
    if {$pad eq ""} {
        error "spoke [box_text $x1 $y1 $x2 $y2] meets no supply pad"
    }
    set outline [$pad getBBox]
    lassign [strap_columns $x1 $x2] strap gaps
    note ""
    note "[$net getName] spoke of [$pad getName] on [$layer getName]: [box_text $x1 $y1 $x2 $y2],\
          [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"
    note "  straps of [um $strap] um, gaps at [join [lmap gap $gaps {format {%s to %s} [um [lindex $gap 0]] [um [lindex $gap 1]]}] {, }] um"

    # Its part inside the pad: a box of the same net and layer within the pad's outline that
    # meets the spoke's end
    set parts {}
    foreach other [$swire getWires] {
        if {[$other isVia] || $other eq $box || [$other getTechLayer] ne $layer} {
            continue
        }
        if {[$other xMin] >= [$outline xMin] - $rule_width && [$other xMax] <= [$outline xMax] + $rule_width
            && [$other yMin] >= [$outline yMin] && [$other yMax] <= [$outline yMax]
            && [overlaps [$other xMin] [$other xMax] $x1 $x2]
            && ([$other yMin] == $y2 || [$other yMax] == $y1)} {
            lappend parts $other
        }
    }

    # The spoke itself, as straps
    record [$net getName] [$layer getName] old $x1 $y1 $x2 $y2
    set drawn [draw_slit $swire $layer $x1 $y1 $x2 $y2 $gaps $type]
    odb::dbSBox_destroy $box
    incr changed

    # Its part inside the pad, as wide as the spoke within the pad's outline, slit the same way
    foreach part $parts {
        set p1 [$part xMin]; set q1 [$part yMin]; set p2 [$part xMax]; set q2 [$part yMax]
        set n1 [expr {max($x1, [$outline xMin])}]
        set n2 [expr {min($x2, [$outline xMax])}]
        note "  part inside the pad [box_text $p1 $q1 $p2 $q2], [um [expr {$p2 - $p1}]] um wide, drawn\
              [box_text $n1 $q1 $n2 $q2], [um [expr {$n2 - $n1}]] um wide"
        record [$net getName] [$layer getName] old $p1 $q1 $p2 $q2
        incr drawn [draw_slit $swire $layer $n1 $q1 $n2 $q2 $gaps $type]
        odb::dbSBox_destroy $part
        incr changed
    }
    note "  replaced by $drawn shapes"
}

note ""
note "Replaced $changed shapes of [llength $spokes] spokes"
close $report
close $shapes

write_db $::env(SLITS_DB)
write_def $::env(SLITS_DEF)
