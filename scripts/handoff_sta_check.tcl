proc fail {message} {
    puts "handoff_sta_check: FAIL $message"
    exit 1
}

proc netlist_ports {file} {
    set ports {}
    set inside 0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^module cva_top\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $direction $name $msb $lsb]
        }
    }
    close $stream
    return $ports
}

source [file dirname [info script]]/handoff_ports.tcl

if {[catch {
    read_liberty $::env(LIBERTY)
    foreach file $::env(DRIVER_LIBS) {
        read_liberty $file
    }
    if {[llength [get_lib_cells */cva_top]] != 1} {
        fail "no cell cva_top in $::env(LIBERTY)"
    }

    # wrapper with the netlist's ports, one instance of the view
    set ports [netlist_ports $::env(NETLIST)]
    if {[llength $ports] == 0} {
        fail "no ports of cva_top in $::env(NETLIST)"
    }
    set names {}
    set declarations {}
    set connections {}
    set bits {}
    foreach port $ports {
        lassign $port direction name msb lsb
        lappend names $name
        if {$msb eq ""} {
            lappend declarations "  $direction $name;"
            lappend bits $name
        } else {
            lappend declarations "  $direction \[$msb:$lsb\] $name;"
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
        lappend connections ".$name\($name\)"
    }
    set wrapper $::env(WORK)/cva_top_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module cva_top_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  cva_top u_macro ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream

    read_verilog $wrapper
    link_design cva_top_wrapper

    # every port bit of the netlist is a pin of the view, and no more
    set missing {}
    foreach bit $bits {
        if {[llength [get_pins -quiet u_macro/$bit]] != 1} {
            lappend missing $bit
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] netlist ports missing in the view, such as [lrange $missing 0 4]"
    }
    set view_pins 0
    set supplies {}
    foreach pin [get_pins u_macro/*] {
        set name [get_name $pin]
        if {$name in {VDD VSS}} {
            lappend supplies $name
        } else {
            incr view_pins
        }
    }
    if {$view_pins != [llength $bits]} {
        fail "the view has $view_pins signal pins and the netlist [llength $bits] port bits"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        fail "the view's supply pins are {$supplies}, not VDD and VSS"
    }
    puts "handoff_sta_check: [llength $bits] port bits, all on the view, with VDD and VSS"

    read_sdc $::env(SDC)

    # The clock reaches the view's clock pins at the edge, and the view's arcs
    # hold the tree inside, as at the SoC once its tree is built.
    set_propagated_clock [all_clocks]

    set paths 0
    foreach {delay direction port} $::env(PORT_PATHS) {
        set found [find_timing_paths -path_delay $delay -$direction [get_ports $port] -group_path_count 1]
        if {[llength $found] == 0} {
            fail "no $delay path $direction $port"
        }
        set path [lindex $found 0]
        set slack [get_property $path slack]
        if {$slack > 1e6} {
            fail "no $delay path $direction $port"
        }
        set clock [get_name [get_property $path [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]]
        puts [format "handoff_path %s %s %s %s %.1f" $delay $direction $port $clock $slack]
        report_checks -path_delay $delay -$direction [get_ports $port] -format full_clock
        incr paths
    }
    report_port_slacks
    puts "handoff_sta_check: PASS, $view_pins pins, $paths port paths"
} message]} {
    fail $message
}
