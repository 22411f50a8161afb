# clock leaves against the register mean
# The port budgets and the port-skew limit count from the mean clock arrival
# at the registers, and an early leaf costs hold buffers on every path into
# it. Each leaf buffer whose registers' mean latency at SS lies more than
# leaf_tolerance before that mean gets a buffer at its input, for up to four
# rounds. Late leaves are left alone: taking their clock from higher up the
# tree moved the estimated mean and made the spread worse (up to +287 ps in a
# trial on run 029). Leaves that also clock a macro or a clock gate are left
# alone too.
set ::leaf_tolerance 15e-12
set leaf_buffer BUFx4_ASAP7_75t_L
set leaf_rounds 4

proc leaf_groups {} {
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            set leaf ""
            set plain 1
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isOutputSignal]} {
                    set leaf [$iterm getInst]
                } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
                    set plain 0
                }
            }
            if {$leaf eq "" || !$plain || ![string match BUF* [[$leaf getMaster] getName]]} {
                continue
            }
            dict lappend groups $clock [$leaf getName] [dict get $corners slow]
        }
    }
    return $groups
}

proc leaf_means {} {
    set means {}
    dict for {clock leaves} [leaf_groups] {
        set merged {}
        foreach {name value} $leaves {
            dict lappend merged $name $value
        }
        set all [concat {*}[dict values $merged]]
        dict set means $clock target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        dict for {name values} $merged {
            dict set means $clock leaves $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

proc leaf_report {label means} {
    dict for {clock entry} $means {
        set target [dict get $entry target]
        set offsets [lmap value [dict values [dict get $entry leaves]] {expr {$value - $target}}]
        set outside [llength [lsearch -all -inline -not [lmap offset $offsets {expr {abs($offset) > $::leaf_tolerance}}] 0]]
        puts [format "leaf balance: %s: %s, %d leaves, register mean %.1f ps, leaves %+.1f to %+.1f ps from it, %d outside %.0f ps" \
            $label $clock [llength $offsets] [expr {$target * 1e12}] \
            [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}] \
            $outside [expr {$::leaf_tolerance * 1e12}]]
    }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set means [leaf_means]
leaf_report before $means
set leaf_added 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
    set early {}
    dict for {clock entry} $means {
        set target [dict get $entry target]
        dict for {name mean} [dict get $entry leaves] {
            if {$mean < $target - $::leaf_tolerance} {
                lappend early $name
            }
        }
    }

    foreach name $early {
        set leaf [$block findInst $name]
        set net [[$leaf findITerm A] getNet]
        lassign [$leaf getLocation] x y
        insert_buffer -buffer_cell $leaf_buffer -net [$net getName] -load_pins [list $name/A] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name leaf_balance_$leaf_added -net_name leaf_balance_net_$leaf_added
        incr leaf_added
    }
    if {![llength $early]} {
        break
    }
    estimate_parasitics -placement
    set means [leaf_means]
    leaf_report "round $round" $means
}

puts "leaf balance: $leaf_added buffers added"
