# clock-gate branches
# The tree builder balances the gated branches against each other only
# coarsely: at SS the tile's gated branches spread over 48 ps and the top's
# over 95 ps (runs 023 and 025). Each early gate gets delay buffers at its clock
# pin until its registers' mean latency is within the tolerance of the
# median branch, and a late gate takes its clock from one buffer higher up
# the tree, one level a round.
set tolerance 12e-12
set buffer_cell BUFx4_ASAP7_75t_L

proc gate_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc branch_means {} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set gate [gate_of [sta::sta_to_db_pin $pin]]
        set key [expr {$gate eq "" ? "free" : [$gate getName]}]
        dict lappend sums $key [dict get $corners slow]
    }
    return [dict map {key values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc report_branches {label means} {
    set values [lsort -real [dict values $means]]
    set median [lindex $values [expr {[llength $values] / 2}]]
    puts [format "balance: %s: %d branches at SS, %.1f to %.1f ps, median %.1f ps" $label \
        [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] [expr {$median * 1e12}]]
    return $median
}

set block [ord::get_db_block]
set means [branch_means]
set target [report_branches before $means]
set added 0
set raised {}
for {set round 0} {$round < 4} {incr round} {
    set late [dict filter $means script {gate mean} {expr {$gate ne "free" && $mean > $target + $tolerance}}]
    dict for {name mean} $late {
        set pin [[$block findInst $name] findITerm CLK]
        set driver [[$pin getNet] getITerms]
        set source ""
        foreach iterm $driver {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set source [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$source ne "" && ![llength [$source getBTerms]]} {
            disconnect_pin [[$pin getNet] getName] $name/CLK
            connect_pin [$source getName] $name/CLK
            lappend raised $name
        }
    }
    if {[dict size $late]} {
        estimate_parasitics -placement
        set means [branch_means]
    }

    set early [dict filter $means script {gate mean} {expr {$gate ne "free" && $mean < $target - $tolerance}}]
    if {![dict size $early] && ![dict size $late]} {
        break
    }
    dict for {name mean} $early {
        set gate [$block findInst $name]
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        lassign [$gate getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
            -load_pins [list [$gate getName]/CLK] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name "clock_balance_$added" -net_name "clock_balance_net_$added"
        incr added
    }
    estimate_parasitics -placement
    set means [branch_means]
    report_branches "round $round" $means
}
puts "balance: $added buffers at clock-gate pins, [llength $raised] moves of a gate up the tree"
