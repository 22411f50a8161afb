# SRAM clock arrivals against the registers' median, on the tree stage's
# estimate and on the global route (run 034)
#
# Run inside the flow (make ... FLOW_VARIANT=<variant> RUN_SCRIPT=<this>
# run) on a variant folder that holds a copy of the base run's 4_cts.odb and
# 4_cts.sdc. The median is taken over every scan flop's clock pin at SS,
# gated branches included. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
# the project's SDC again with the tree built, as the tree stage reads it
# (LEADS_STAGE_SDC keeps the stage's own 4_cts.sdc instead)
if {![info exists ::env(LEADS_STAGE_SDC)]} {
    read_sdc $::env(TIMING_CONSTRAINTS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend registers [get_pins [$inst getName]/CLK] }
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getName] }
}
proc leads {tag} {
  set arr {}
  foreach pin $::registers { set a [get_property $pin arrival_max_rise]; if {$a ne "" && $a ne "INF"} { lappend arr $a } }
  set arr [lsort -real $arr]
  set median [lindex $arr [expr {[llength $arr]/2}]]
  puts [format "leads %s: %d register clock pins, median %.1f ps (SS)" $tag [llength $arr] $median]
  foreach s $::srams {
    set a [get_property [get_pins $s/clk] arrival_max_rise]
    puts [format "leads %s: %-45s %.1f ps, %+.1f from the median" $tag $s $a [expr {$a - $median}]]
  }
  puts [format "leads %s: setup %.1f ps, hold %.1f ps, tns hold %.1f ps, hold violations %s" $tag [worst_slack -max] [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
leads placement
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
leads global_route

# the worst hold paths into two write-data bits of g_pair[0].u_low, which the
# flow's global-route stage repaired first
report_checks -path_delay min -to [get_pins {u_window_buffer/g_pair[0].u_low/u_macro/wd_in[162]}] -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -to [get_pins {u_window_buffer/g_pair[0].u_low/u_macro/wd_in[72]}] -format full_clock_expanded
