set process $::env(PROCESS)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        if {[llength $files] == 0} {
            error "handoff_flat: no $group $vt library at $process"
        }
        foreach file $files {
            read_liberty $file
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cva_top
set tiles [get_cells -filter "ref_name == cva_tile" *]
if {[llength $tiles] != 8} {
    error "handoff_flat: [llength $tiles] tile instances, not 8"
}

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_name $tile] $::env(TILE_SPEF)
}
report_parasitic_annotation

# the integration SDC, as the views are read with it
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach {delay direction port} $::env(PORT_PATHS) {
    set found [find_timing_paths -path_delay $delay -$direction [get_ports $port] -group_path_count 1]
    # shift mode has no path from the stream inputs, which scan_en takes off
    # their registers
    if {[llength $found] == 0 || [[lindex $found 0] is_unconstrained]} {
        puts "handoff_path $delay $direction $port - unconstrained"
        continue
    }
    set path [lindex $found 0]
    set clock [get_name [get_property $path [expr {$direction eq "from" ? "startpoint_clock" : "endpoint_clock"}]]]
    puts [format "handoff_path %s %s %s %s %.1f" $delay $direction $port $clock [get_property $path slack]]
    report_checks -path_delay $delay -$direction [get_ports $port] -format full_clock_expanded
}

source [file dirname [info script]]/handoff_ports.tcl
report_port_slacks
