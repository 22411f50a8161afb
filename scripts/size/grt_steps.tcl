# Hold on two write-data bits of g_pair[0].u_low through the steps of the
# flow's global-route stage (run 034)
#
# Run inside the flow (make ... FLOW_VARIANT=<variant> RUN_SCRIPT=<this>
# run) on a variant folder that holds a copy of the base run's 4_cts.odb and
# 4_cts.sdc. It repeats the stage's global route, repair_design, incremental
# route and setup repair, without its hold repair, and prints the two bits'
# hold slack after each. Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set pins [get_pins {u_window_buffer/g_pair[0].u_low/u_macro/wd_in[162] u_window_buffer/g_pair[0].u_low/u_macro/wd_in[72]}]
proc show {tag} {
  foreach p $::pins {
    set clk [get_property [get_pins {u_window_buffer/g_pair[0].u_low/u_macro/clk}] arrival_min_rise]
    puts [format "steps %-28s %-60s slack %7.1f ps, SRAM clock min %.1f ps, worst hold %.1f ps, violations %s" $tag [get_full_name $p] [get_property $p slack_min] $clk [worst_slack -min] [sta::endpoint_violation_count min]]
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
show "global route"
repair_design_helper
show "after repair_design"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
show "after incremental route"
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing -setup -setup_margin 0 -repair_tns 100
show "after setup repair"
