# corners from the extracted parasitics
# The report above reads the SPEF once for both corners. Each corner reads it
# again here, as sign-off does, or fast-corner hold comes out a few ps off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

sta::redirect_file_begin $::env(REPORTS_DIR)/6_corners.rpt
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay min -from [all_inputs -no_clocks] -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay max -to [all_outputs] -group_path_count 1 -format end
    puts [format "mean clock arrival %.1f ps" [mean_clock_arrival clk $corner]]
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
report_tns -max
report_tns -min
sta::redirect_file_end
