# Hold buffers that the routed top could lose (run 034)
#
# Run inside the flow (make ... FLOW_VARIANT=<variant> RUN_SCRIPT=<this>
# run) on a variant folder that holds a copy of the final 6_final.odb,
# 6_final.sdc and 6_final.spef. Hold buffers in series (each the single
# load of the one before) form a chain; a chain may lose its slowest
# buffers as long as the hold slack at its end, less their delays at the
# slow corner, stays at SURPLUS_MARGIN ps (15 by default). Slack is the
# worst of both corners on the final report's extraction. An estimate:
# removing a buffer also changes its neighbours' loads, which is not timed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# the name below the last hierarchy level; a tree buffer's name may hold an
# escaped slash from the net it was named after (clkbuf_0_u_broadcast\/west_clk)
proc leaf_name {name} {
    return [lindex [split [string map {"\\/" "\x01"} $name] /] end]
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set margin [expr {[info exists ::env(SURPLUS_MARGIN)] ? $::env(SURPLUS_MARGIN) : 15.0}]
puts [format "surplus: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

proc pin_of {inst output} {
    foreach iterm [$inst getITerms] {
        if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "surplus: [$inst getName] has no such pin"
}
proc net_of {inst output} {
    foreach iterm [$inst getITerms] {
        if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set hold {}
foreach inst [$block getInsts] {
    if {[string match hold* [leaf_name [$inst getName]]]} {
        dict set hold [$inst getName] $inst
    }
}
set chains 0
set removable 0
set area 0.0
dict for {name inst} $hold {
    # a chain starts where the driver is not a hold buffer with a single load
    set drv NULL
    foreach iterm [[net_of $inst 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            set drv [$iterm getInst]
        }
    }
    if {$drv ne "NULL" && [dict exists $hold [$drv getName]] && [llength [[net_of $drv 1] getITerms]] == 2} {
        continue
    }
    set chain [list $inst]
    while {1} {
        set iterms [[net_of [lindex $chain end] 1] getITerms]
        if {[llength $iterms] != 2} {
            break
        }
        set next NULL
        foreach iterm $iterms {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL" || ![dict exists $hold [$next getName]]} {
            break
        }
        lappend chain $next
    }
    incr chains
    set budget [expr {[get_property [pin_of [lindex $chain end] 1] slack_min] - $margin}]
    set delays {}
    foreach buffer $chain {
        lappend delays [list [expr {[get_property [pin_of $buffer 1] arrival_max_rise] - [get_property [pin_of $buffer 0] arrival_max_rise]}] $buffer]
    }
    foreach entry [lsort -real -decreasing -index 0 $delays] {
        lassign $entry delay buffer
        if {$budget - $delay < 0} {
            continue
        }
        set budget [expr {$budget - $delay}]
        incr removable
        set master [$buffer getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
puts [format "surplus: %d hold buffers in %d chains, %d removable at %.0f ps, %.1f um2" [dict size $hold] $chains $removable $margin $area]
