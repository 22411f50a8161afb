set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The net behind a port's buffers, where they form a simple chain.
proc through_buffers {net} {
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

# Down the west half of a strip and back up the east half, in bands of
# 2.16 um walked east and west in turn, so the chain starts and ends near its
# ports. cells: {inst x y}
proc strip_order {cells pin_y micron} {
    set total_y [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
    set mean_y [expr {$total_y / double([llength $cells])}]
    set near_high [expr {$pin_y > $mean_y}]
    set middle [expr {[llength $cells] / 2}]
    set halves [list [lrange $cells 0 [expr {$middle - 1}]] [lrange $cells $middle end]]
    set ordered {}
    foreach half $halves outward {1 0} {
        set bands {}
        foreach cell $half {
            dict lappend bands [expr {int([lindex $cell 2] / (2.16 * $micron))}] $cell
        }
        set band_order [lsort -integer [dict keys $bands]]
        if {$near_high == $outward} {
            set band_order [lreverse $band_order]
        }
        set turn 0
        foreach band $band_order {
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            lappend ordered {*}[lmap cell $row {lindex $cell 0}]
            incr turn
        }
    }
    return $ordered
}

# The clock gate behind a flop, or the clock port where no gate lies between.
# The tree is not built yet, so this walks at most the synthesis buffers.
proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return [$gate getName]
        }
        set iterm [$gate findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Chains by clock-gate branch. A scan path between two branches sees their
# whole difference in clock arrival as hold skew, so each branch is walked
# whole before the next. Branches are taken west to east by their centre and
# cut where a chain is full. Returns one list of {inst x y branch} a chain.
proc branch_pieces {members count per_chain} {
    set groups {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        dict lappend groups [clock_branch $inst] [list $inst $x $y]
    }
    set centres {}
    dict for {branch cells} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / double([llength $cells])}]
        lappend centres [list $branch $x]
    }
    set pieces {}
    set piece {}
    foreach entry [lsort -real -index 1 [lsort -index 0 $centres]] {
        set branch [lindex $entry 0]
        foreach cell [lsort -integer -index 1 [dict get $groups $branch]] {
            lappend piece [concat $cell [list $branch]]
            if {[llength $piece] == $per_chain} {
                lappend pieces $piece
                set piece {}
            }
        }
    }
    if {[llength $piece]} {
        lappend pieces $piece
    }
    if {[llength $pieces] > $count} {
        error "scan_stitch.tcl: [llength $pieces] chains needed, $count given"
    }
    puts "scan: [dict size $groups] clock branches over $count chains"
    return $pieces
}

# One branch after another, from the port down the west half of the chain and
# back up the east half, each branch walked by nearest neighbour.
proc branch_order {cells start} {
    set groups {}
    foreach cell $cells {
        dict lappend groups [lindex $cell 3] $cell
    }
    set xs [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    dict for {branch members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 1}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 2}]] / double([llength $members])}]
        if {$x < $middle_x} {
            lappend west [list $branch $y]
        } else {
            lappend east [list $branch $y]
        }
    }
    set sequence [concat [lsort -real -decreasing -index 1 $west] [lsort -real -index 1 $east]]

    lassign $start at_x at_y
    set ordered {}
    foreach entry $sequence {
        set left [dict get $groups [lindex $entry 0]]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            set position 0
            foreach cell $left {
                set distance [expr {abs([lindex $cell 1] - $at_x) + abs([lindex $cell 2] - $at_y)}]
                if {$distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set cell [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered [lindex $cell 0]
            lassign [lrange $cell 1 2] at_x at_y
        }
    }
    return $ordered
}

# scan_out gets a buffer of its own from the chain's end, and the tie that held
# it low goes, with any port buffer behind it.
proc connect_scan_out {block index net near} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED

    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set inst [[lindex [$old_net getITerms] 0] getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "scan_stitch.tcl: scan_out\[$index\] was driven by $master"
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net $next
    }
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan_stitch.tcl: no clock port found behind [$inst getName]"
        }
        dict lappend flops $root $inst
    }
}

# chains: pairs of clock port and chain index, for example {clk 0 clk 1}
set chains {}
foreach {clock index} $::env(SCAN_CHAINS) {
    dict lappend chains $clock $index
}
foreach clock [dict keys $flops] {
    if {![dict exists $chains $clock]} {
        error "scan_stitch.tcl: [llength [dict get $flops $clock]] flops on $clock and no chain for it"
    }
}

# A chain must not end on the first stage of a synchronizer, whose input is
# asynchronous to the chain's clock.
set first_stage {*first_stage*}

set lengths {}
dict for {clock indices} $chains {
    set members [dict get $flops $clock]
    set count [llength $indices]

    # chains of equal length, in vertical strips west to east unless by branch
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
    set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
    if {$per_chain > $::env(SCAN_CHAIN_LIMIT)} {
        error "scan_stitch.tcl: $per_chain flops a chain on $clock, over $::env(SCAN_CHAIN_LIMIT)"
    }

    if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branch"} {
        set pieces [branch_pieces $members $count $per_chain]
    } else {
        set pieces {}
        for {set strip 0} {$strip < $count} {incr strip} {
            lappend pieces [lrange $by_x [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
        }
    }

    foreach index $indices cells $pieces {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
        if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "branch"} {
            set ordered [branch_order $cells [list [$pin_box xMin] [$pin_box yMin]]]
        } else {
            set ordered [strip_order $cells [$pin_box yMin] $micron]
        }

        for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match $first_stage [[lindex $ordered $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan_stitch.tcl: chain $index has only synchronizer first stages"
        }
        set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

        set net [through_buffers [$scan_in getNet]]
        foreach flop $ordered {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
        }

        connect_scan_out $block $index $net [lindex $ordered end]
        dict set lengths $index "[llength $ordered] flops"
    }
}

# chains through hardened blocks
# A port whose scan_in reaches the scan_in pin of a block gets that block's
# scan_out pin of the same bit on its own scan_out.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [dict exists $lengths $index]} {
        continue
    }
    set net [through_buffers [$bterm getNet]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set output [$inst findITerm "scan_out\[$bit\]"]
        set chain_net [$output getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
            $output connect $chain_net
        }
        connect_scan_out $block $index $chain_net $inst
        dict set lengths $index "[$inst getName] chain $bit"
    }
}

dict for {index length} $lengths {
    puts "scan: chain $index: $length"
}
