# Standard cells of a database by origin, with their area (run 034)
#
#   DB=<database> openroad -exit -no_splash scripts/size/breakdown.tcl
#
# A cell's origin is read from the name that the flow gave it: synthesis
# names (anything else), the port buffers of placement (input*, output*,
# scan_out*), the repair buffers of global placement (place*), later repair
# (wire*, load_slew*, max_length*, rebuffer*, clone*), the clock tree
# (clkbuf*, clkload*, delaybuf*, leaf_balance*, clock_balance*), hold repair (hold*) and the
# post-route ECO (eco*, port*). Taps, fill and decap are left out, as in the
# cell count; macros too.
read_db $::env(DB)
# the name below the last hierarchy level; a tree buffer's name may hold an
# escaped slash from the net it was named after (clkbuf_0_u_broadcast\/west_clk)
proc leaf_name {name} {
    return [lindex [split [string map {"\\/" "\x01"} $name] /] end]
}
set block [ord::get_db_block]
set groups {
    synthesis {}
    port_buffers {input output scan_out}
    placement_repair {place}
    later_repair {wire load_slew max_length rebuffer clone split}
    clock_tree {clkbuf clkload delaybuf leaf_balance clock_balance}
    hold {hold}
    eco {eco port}
}
set prefix_group {}
dict for {group prefixes} $groups {
    foreach prefix $prefixes {
        dict set prefix_group $prefix $group
    }
}
set pattern "^([join [dict keys $prefix_group] |])"
set count {}
set area {}
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set leaf [leaf_name [$inst getName]]
    set group synthesis
    if {[regexp $pattern $leaf -> prefix]} {
        set group [dict get $prefix_group $prefix]
    }
    set a [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    dict incr count $group
    dict set area $group [expr {([dict exists $area $group] ? [dict get $area $group] : 0.0) + $a}]
    incr total_count
    set total_area [expr {$total_area + $a}]
}
foreach group [dict keys $groups] {
    if {![dict exists $count $group]} {
        dict set count $group 0
        dict set area $group 0.0
    }
    puts [format "breakdown: %-17s %6d cells %8.1f um2" $group [dict get $count $group] [dict get $area $group]]
}
puts [format "breakdown: %-17s %6d cells %8.1f um2" total $total_count $total_area]
