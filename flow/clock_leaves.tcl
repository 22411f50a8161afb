# clock leaves at their registers
# The tree builder can leave a leaf buffer far from its registers: the
# window builder's gated leaves stood up to 50 um by 30 um from theirs, and the
# leaf wire took the clock pins from 9 ps to over 100 ps of slew (run 026).
# Each leaf buffer farther than leaf_offset from the median of its loads is
# moved there before legalisation. The buffers that drive moved leaves follow
# them to the median of their own loads, because a leaf moved up to 135 um
# away left the wire above it that long, and the buffers that repair put on
# it made those registers 100 to 190 ps late (run 029).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_offset [expr {5 * $units}]

proc to_loads {inst offset} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return -1
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return -1
    }
    set middle [expr {[llength $xs] / 2}]
    set master [$inst getMaster]
    set x [expr {[lindex [lsort -integer $xs] $middle] - [$master getWidth] / 2}]
    set y [expr {[lindex [lsort -integer $ys] $middle] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance <= $offset} {
        return -1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $distance
}

proc driver_of {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set moved {}
set worst 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set leaf 0
        }
    }
    if {!$leaf} {
        continue
    }
    set distance [to_loads $inst $leaf_offset]
    if {$distance > 0} {
        lappend moved $inst
        set worst [expr {max($worst, $distance)}]
    }
}
puts [format "clock leaves: %d moved to their loads' median, largest offset %.1f um" \
    [llength $moved] [expr {double($worst) / $units}]]

# drivers of moved leaves
set parents {}
foreach inst $moved {
    set parent [driver_of $inst]
    if {$parent ne ""} {
        dict set parents [$parent getName] $parent
    }
}
set followed 0
set worst 0
foreach parent [dict values $parents] {
    set distance [to_loads $parent $leaf_offset]
    if {$distance > 0} {
        incr followed
        set worst [expr {max($worst, $distance)}]
    }
}
puts [format "clock leaves: %d of their %d drivers moved after them, largest offset %.1f um" \
    $followed [dict size $parents] [expr {double($worst) / $units}]]
detailed_placement
