# The worst setup and hold slack of every port bit, one line each, and of
# every port group (a bus or a single port), as handoff_pin and handoff_port
# lines for scripts/handoff_compare.py.
proc report_port_slacks {} {
    set clocks [get_ports {clk hclk}]
    set worst [dict create]
    foreach port [get_ports *] {
        if {[lsearch -exact $clocks $port] >= 0} {
            continue
        }
        set name [get_name $port]
        set group [regsub {\[\d+\]$} $name {*}]
        set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -$direction $port -group_path_count 1] 0]
            if {$path eq "" || [$path is_unconstrained]} {
                puts "handoff_pin $delay $direction $name - unconstrained"
                continue
            }
            set slack [get_property $path slack]
            set clock [get_property $path [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
            set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
            puts [format "handoff_pin %s %s %s %s %.1f" $delay $direction $name $clock $slack]
            set key "$delay $direction $group"
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
                dict set worst $key [list $clock $slack]
            }
        }
    }
    dict for {key value} $worst {
        puts [format "handoff_port %s %s %.1f" $key [lindex $value 0] [lindex $value 1]]
    }
}
