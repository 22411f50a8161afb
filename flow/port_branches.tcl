# late port-register leaves on a branch buffer of their own (ECO pass 4)
# Sign-off holds every register on a port path within 44 ps of the mean
# clock arrival. On run 032's routed top the weight input registers were the
# latest, +57 ps at SS and +62 ps at FF, because their four leaf buffers hang
# on the net of clkbuf_2_0_1_clk_regs, which the tree builder placed 60 um
# north-west of its own driver while the four leaves sit 135 to 203 um to its
# south-west: their clock crosses 110 um of wire to that buffer and up to
# 200 um back, and that wire alone is about half of their offset. Neither a
# bypass nor a Vt step (flow/port_clock_sizing.tcl) moves them that far.
#
# Here the leaves of late port registers (all of a leaf's port registers
# later than branch_tolerance at SS, and below it only registers and the
# inverters of scan lockup latches) leave their driver's net for a new
# buffer of the driver's size in SLVT, fed from the driver's own input net. The new buffer is tried at
# points on the line from the leaves' centre towards that net's driver, each
# timed on placement estimates of the changed nets (eco.tcl, eco_read_spef)
# with the clock wire's resistance and capacitance of layer
# ECO_CLOCK_RC_LAYER, and the point with the smallest largest offset at SS
# and FF of the port registers below the driver and the new buffer is kept,
# if it beats the tree as it stands by branch_gain. (On run 032's routed
# top, the latest weight input register with its branch as routed and
# estimated this way read +64.9 ps at SS and +66.8 ps at FF with M5, +80 ps
# at SS with M4 and +28 ps with M6, against +56.7 and +61.7 ps extracted.)
source [file join [file dirname [info script]] port_registers.tcl]

set branch_tolerance 25e-12
set branch_gain 5e-12
set branch_points {0.0 0.2 0.4 0.6 0.8}

# offset from the clock's register mean of each port register, by corner:
# {corner {register seconds}}
proc branch_offsets {registers} {
    set offsets {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        foreach corner $::env(CORNERS) {
            set values [lmap corners [dict values $pins] {dict get $corners $corner}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict for {pin corners} $pins {
                if {[dict exists $registers [get_full_name [$pin instance]]]} {
                    dict set offsets $corner [[sta::sta_to_db_inst [$pin instance]] getName] \
                        [expr {[dict get $corners $corner] - $mean}]
                }
            }
        }
    }
    return $offsets
}

# the largest offset at any corner, of the named registers or of all
proc branch_worst {offsets {names {}}} {
    set worst 0.0
    dict for {corner values} $offsets {
        dict for {name value} $values {
            if {![llength $names] || $name in $names} {
                set worst [expr {max($worst, abs($value))}]
            }
        }
    }
    return $worst
}

# the registers below a clock buffer, through buffers and inverters
proc branch_registers {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [[$driver findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend registers [$load getName]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend pending $load
            }
        }
    }
    return $registers
}

proc branch_report {label offsets} {
    set text {}
    dict for {corner values} $offsets {
        set worst 0.0
        set over 0
        foreach value [dict values $values] {
            if {abs($value) > abs($worst)} {
                set worst $value
            }
            if {abs($value) > 44.4e-12} {
                incr over
            }
        }
        lappend text [format "%s worst %+.1f ps, %d over 44 ps" $corner [expr {$worst * 1e12}] $over]
    }
    puts "port branches: $label: [join $text {; }]"
}

proc branch_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(ECO_CLOCK_RC_LAYER)
set registers [port_register_names]
eco_read_spef
set offsets [branch_offsets $registers]
branch_report "as routed, estimated changes" $offsets

# late leaves by their driver
set late_leaves {}
set slow_offsets [dict get $offsets [lindex $::env(CORNERS) 0]]
dict for {name offset} $slow_offsets {
    if {$offset <= $branch_tolerance} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set leaf [branch_driver [$clock_pin getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    set driver [branch_driver [[$leaf findITerm A] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    dict set late_leaves [$driver getName] [$leaf getName] 1
}

set branches 0
dict for {driver_name leaves} $late_leaves {
    set driver [$block findInst $driver_name]
    set driver_net [[$driver findITerm Y] getNet]
    set input_net [[$driver findITerm A] getNet]
    set parent [branch_driver $input_net]
    # every port register below each leaf late, and only registers below it
    set chosen {}
    foreach leaf_name [dict keys $leaves] {
        set leaf [$block findInst $leaf_name]
        set usable 1
        set leaf_net [[$leaf findITerm Y] getNet]
        if {$leaf_net eq "NULL"} {
            continue
        }
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            # registers, and the inverters of the scan chains' lockup latches
            if {![regexp {^(SDF|DFF|INV|CKINV)} [[$load getMaster] getName]]} {
                set usable 0
            } elseif {[dict exists $slow_offsets [$load getName]]
                && [dict get $slow_offsets [$load getName]] <= $branch_tolerance} {
                set usable 0
            }
        }
        if {$usable} {
            lappend chosen $leaf
        }
    }
    set loads [llength [lsearch -all -inline -not [lmap iterm [$driver_net getITerms] {$iterm isInputSignal}] 0]]
    if {![llength $chosen] || [llength $chosen] == $loads || $parent eq ""} {
        puts "port branches: $driver_name: [llength $chosen] of $loads loads late, left"
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $chosen {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $chosen]}]
    set centre_y [expr {$sum_y / [llength $chosen]}]
    lassign [$parent getLocation] parent_x parent_y
    regsub {_L$} [[$driver getMaster] getName] _SL master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "port branches: no master $master_name"
    }
    # names carry the pass, since an earlier pass's branch keeps its own
    set name port_branch_$::env(ECO_PASS)_$branches
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block port_branch_net_$::env(ECO_PASS)_$branches]
    if {$inst eq "NULL" || $net eq "NULL"} {
        eco_fail "port branches: cannot create $name or its net"
    }
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    foreach leaf $chosen {
        set pin [$leaf findITerm A]
        $pin disconnect
        $pin connect $net
    }
    # judged on the port registers below the driver and the new buffer
    set affected [branch_registers $driver]
    foreach leaf $chosen {
        lappend affected {*}[branch_registers $leaf]
    }
    set before [branch_worst $offsets $affected]
    set best_worst 1
    set best_point ""
    foreach fraction $branch_points {
        set x [expr {int($centre_x + $fraction * ($parent_x - $centre_x))}]
        set y [expr {int($centre_y + $fraction * ($parent_y - $centre_y))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        eco_read_spef
        set trial [branch_offsets $registers]
        branch_report [format "%s at %.1f, %.1f um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]] $trial
        puts [format "port branches: below %s and %s, worst %.1f ps" $driver_name $name \
            [expr {[branch_worst $trial $affected] * 1e12}]]
        if {[branch_worst $trial $affected] < $best_worst} {
            set best_worst [branch_worst $trial $affected]
            set best_point [list $x $y]
        }
    }
    if {$best_worst < $before - $branch_gain} {
        $inst setLocation {*}$best_point
        puts [format "port branches: %s drives %s from %s's input at %.1f, %.1f um, worst %.1f ps (was %.1f ps)" \
            $name [join [lmap leaf $chosen {$leaf getName}] ", "] $driver_name \
            [expr {[lindex $best_point 0] / 1000.0}] [expr {[lindex $best_point 1] / 1000.0}] \
            [expr {$best_worst * 1e12}] [expr {$before * 1e12}]]
        incr branches
    } else {
        foreach leaf $chosen {
            set pin [$leaf findITerm A]
            $pin disconnect
            $pin connect $driver_net
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        puts [format "port branches: %s's late leaves left, best %.1f ps against %.1f ps" \
            $driver_name [expr {$best_worst * 1e12}] [expr {$before * 1e12}]]
    }
    eco_read_spef
    set offsets [branch_offsets $registers]
}
branch_report "after $branches branches" $offsets
puts "port branches: $branches new branch buffers"
