# registers on port paths, for flow/port_clocks.tcl and
# flow/port_clock_sizing.tcl

# The registers on port paths in func mode: the flow leaves scan_en and
# test_mode free, which would let every register count.
proc port_register_names {} {
    set modes [get_ports {scan_en test_mode}]
    set_case_analysis 0 $modes
    set names {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    unset_case_analysis $modes
    return $names
}
