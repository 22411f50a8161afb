# clock leaves at their registers
# The tree builder can leave a leaf buffer far from its registers: the
# window builder's gated leaves stood up to 50 um by 30 um from theirs, and the
# leaf wire took the clock pins from 9 ps to over 100 ps of slew (run 026).
# Each leaf buffer farther than leaf_offset from the median of its loads is
# moved there before legalisation.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_offset [expr {5 * $units}]

set moved 0
set worst 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set leaf 0
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {!$leaf || ![llength $xs]} {
        continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set offset [expr {abs($x - $old_x) + abs($y - $old_y)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $leaf_offset} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts [format "clock leaves: %d moved to their loads' median, largest offset %.1f um" $moved [expr {double($worst) / $units}]]
detailed_placement
