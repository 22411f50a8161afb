source [file join [file dirname [info script]] clock_leaves.tcl]

# sram clock pins
if {[info exists ::memory_clocks] && [llength $::memory_clocks]} {
    source [file join [file dirname [info script]] sram_clocks.tcl]
}

# port budgets after the tree
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] leaf_balance.tcl]
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

# The platform bars every xp cell, the HB delay cells among them. They are
# freed for this repair, because each SRAM input needs 50 ps of hold.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

# hold into the macros and across the tile ports
set memories [get_cells -filter "ref_name =~ fakeram*" *]
set tiles [get_cells -filter "ref_name == cva_tile" *]
sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_hold.rpt
report_checks -scenes fast -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] -group_path_count 3 -format end
report_checks -scenes fast -path_delay min -to [get_pins -of_objects $tiles -filter "direction == input"] -group_path_count 3 -format end
report_checks -scenes fast -path_delay min -through [get_pins -of_objects $tiles -filter "direction == output"] -group_path_count 3 -format end
report_checks -scenes fast -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"]
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
sta::redirect_file_end
puts "cts: [llength [get_cells -filter {ref_name =~ HB*} *]] HB delay cells"
