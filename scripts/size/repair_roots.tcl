# Repair buffers of a placed database by the net they repair (run 034)
#
#   DB=<database> openroad -exit -no_splash scripts/size/repair_roots.tcl
#
# Each buffer that repair inserted (place*, wire*, load_slew*, max_length*,
# rebuffer*, split*, hold*) is traced up through other such buffers to the
# net that a synthesized cell or a port drives, and the buffers are summed
# by that net's name with bit indices dropped (west_data[0..511] count as
# west_data[]). Nets named by the tools (netNNN, _NNN_) go by their driver's
# name instead.
read_db $::env(DB)
# the name below the last hierarchy level; a tree buffer's name may hold an
# escaped slash from the net it was named after (clkbuf_0_u_broadcast\/west_clk)
proc leaf_name {name} {
    return [lindex [split [string map {"\\/" "\x01"} $name] /] end]
}
set block [ord::get_db_block]
proc repair_buffer {inst} {
    return [regexp {^(place|wire|load_slew|max_length|rebuffer|split|hold)[0-9_]} [leaf_name [$inst getName]]]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set buffers 0
set sums {}
set nets {}
foreach inst [$block getInsts] {
    if {![repair_buffer $inst]} {
        continue
    }
    incr buffers
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set drv [driver $net]
        if {$drv eq "NULL" || ![repair_buffer $drv]} {
            break
        }
        set net [input_net $drv]
    }
    if {$net eq "NULL"} {
        set key "(unconnected)"
    } else {
        set name [$net getName]
        if {[regexp {^net[0-9]+$|/_[0-9]+_$|^_[0-9]+_$} $name]} {
            set drv [driver $net]
            set name [expr {$drv eq "NULL" ? "(port)" : "driver [$drv getName]"}]
            regsub {_[0-9]+_$} $name {_N_} name
        }
        regsub -all {\\?\[[0-9]+\\?\]} $name {[]} key
        dict set nets $key [$net getName] 1
    }
    dict incr sums $key
}
puts "roots: $buffers repair buffers"
set rows {}
dict for {key n} $sums {
    lappend rows [list $n [expr {[dict exists $nets $key] ? [dict size [dict get $nets $key]] : 0}] $key]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 19] {
    puts [format "roots: %6d buffers on %4d nets  %s" {*}$row]
}
