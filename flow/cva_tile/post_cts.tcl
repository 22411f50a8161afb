# port budgets after the tree
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

source [file join [file dirname [info script]] .. gate_balance.tcl]
read_sdc $::env(TIMING_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# insertion delay and skew
foreach corner $::env(CORNERS) {
    puts [format "cts: %s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
