# port registers near the mean clock arrival
# Sign-off holds every register on a port path within 44 ps (5% of the
# period) of the mean clock arrival at the registers, at every corner, and
# the port budgets count from that mean. Each leaf buffer that clocks port
# registers whose mean latency at SS lies more than port_tolerance from the
# mean is moved: a late leaf takes its clock from the net above its driver,
# an early one gets a buffer at its input. Only these few leaves change, so
# the rest of the tree keeps the parasitics it was timed with. The caller may
# define port_clocks_refresh to time the changed nets again, and estimates
# are used otherwise.
set port_tolerance 20e-12
set port_buffer BUFx4_ASAP7_75t_L
set port_rounds 3

source [file join [file dirname [info script]] port_registers.tcl]

# {leaf {offset registers}} for the leaves of port registers, and the worst
# port register
proc port_leaves {registers} {
    set leaves {}
    set worst 0.0
    set over 0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set values [lmap corners [dict values $pins] {dict get $corners slow}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offsets {}
        dict for {pin corners} $pins {
            if {![dict exists $registers [get_full_name [$pin instance]]]} {
                continue
            }
            set offset [expr {[dict get $corners slow] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > 44.4e-12} {
                incr over
            }
            set driver ""
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                dict lappend offsets [$driver getName] $offset
            }
        }
        dict for {name values} $offsets {
            dict set leaves $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
        }
    }
    return [list $leaves $worst $over]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set registers [port_register_names]
lassign [port_leaves $registers] leaves worst over
puts [format "port clocks: before: %d port registers, worst %+.1f ps from the mean at SS, %d over 44 ps" \
    [dict size $registers] [expr {$worst * 1e12}] $over]

set port_raised 0
set port_added 0
set parents {}
set ::port_clocks_touched {}
for {set round 0} {$round < $port_rounds} {incr round} {
    set touched {}
    dict for {name entry} $leaves {
        set offset [lindex $entry 0]
        set leaf [$block findInst $name]
        set net [[$leaf findITerm A] getNet]
        if {$offset < -$port_tolerance} {
            lassign [$leaf getLocation] x y
            insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [list $name/A] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name port_clock_$port_added -net_name port_clock_net_$port_added
            lappend touched [$net getName] [[[$leaf findITerm A] getNet] getName]
            incr port_added
        }
    }
    dict for {name entry} $leaves {
        set offset [lindex $entry 0]
        if {$offset <= $port_tolerance} {
            continue
        }
        set leaf [$block findInst $name]
        set net [[$leaf findITerm A] getNet]
        set parent ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            continue
        }
        set above [[$parent findITerm A] getNet]
        if {$above eq "NULL" || [llength [$above getBTerms]]} {
            continue
        }
        disconnect_pin [$net getName] $name/A
        connect_pin [$above getName] $name/A
        lappend touched [$net getName] [$above getName]
        dict set parents [$parent getName] 1
        incr port_raised
    }
    if {![llength $touched]} {
        break
    }
    lappend ::port_clocks_touched {*}$touched
    if {[info commands ::port_clocks_refresh] ne ""} {
        ::port_clocks_refresh [lsort -unique $touched]
    } else {
        estimate_parasitics -placement
    }
    lassign [port_leaves $registers] leaves worst over
    puts [format "port clocks: round %d: worst %+.1f ps from the mean at SS, %d over 44 ps" \
        $round [expr {$worst * 1e12}] $over]
}

# drivers left without a load by the raised leaves
set port_removed 0
foreach name [dict keys $parents] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    lappend ::port_clocks_touched [$input getName]
    disconnect_pin [$net getName] $name/Y
    disconnect_pin [$input getName] $name/A
    delete_instance $name
    delete_net [$net getName]
    incr port_removed
}
set ::port_clocks_touched [lsort -unique $::port_clocks_touched]
puts "port clocks: $port_raised leaves raised, $port_added buffers added, $port_removed unloaded buffers removed"
