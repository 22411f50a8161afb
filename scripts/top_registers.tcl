# The top's constraints count its port budgets from the mean clock arrival at
# its registers, which sign-off takes with the tiles as views. Read flat, the
# tiles' 23,000 registers would join that mean and move every budget, so the
# registers inside a tile are left out of it here. The constraints' own
# source of the mean is skipped while they are read, to keep the filter.
source /opt/signoff/sdc.tcl
if {[info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
}
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            if {![string match {u_tile_*/*/*} [get_full_name $pin]]} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}

proc read_top_constraints {file} {
    rename ::source ::top_registers_source
    proc ::source {args} {
        if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
            return
        }
        uplevel 1 [list ::top_registers_source {*}$args]
    }
    set failed [catch {uplevel #0 [list ::top_registers_source $file]} message options]
    rename ::source {}
    rename ::top_registers_source ::source
    if {$failed} {
        return -options $options $message
    }
}
