# Post-route ECO of the top (make top-eco)
#
# Reads the routed and filled top (6_0_eco_in.odb, a copy of the base run's
# or pass 1's 6_1_fill.odb), extracts it, repairs what the routed top still misses, and
# routes the top again from its global routes. Its result is this variant's
# 6_1_fill.odb, from which ORFS writes the final report, netlist and GDS.
#
# It runs three times (ECO_PASS), each pass on the routed and extracted
# result of the one before: pass 1 on the base run's routed top; pass 2
# repairs the data paths against pass 1's clock edits once they are routed;
# pass 3 moves the port registers' clocks by cell choice alone and repairs
# again.
#
# What it changes, each from a miss that sign-off read on the routed top:
#  - pass 1: the leaves of port registers more than 20 ps from the mean
#    clock arrival at SS (flow/port_clocks.tcl);
#  - passes 2 and 3: register clock pins over ECO_CLOCK_SLEW ps and tile
#    inputs over ECO_TILE_SLEW ps at SS get a buffer beside them;
#  - pass 3: clock buffers above port registers more than 25 ps from the
#    mean step to faster or slower cells (flow/port_clock_sizing.tcl);
#  - setup: cells on the data paths under ECO_SETUP_MARGIN ps, and the
#    registers that capture them, swap from LVT to SLVT of the same size;
#  - input buffers whose input pin sees more than ECO_PORT_SLEW ps move next
#    to their ports, and drivers more than 150 um from an output port get
#    repeaters;
#  - slew and capacitance (repair_design), with ECO_SLEW_MARGIN and
#    ECO_CAP_MARGIN percent;
#  - hold (repair_timing -hold) with ECO_HOLD_MARGIN ps;
#  - delay cells on paths under ECO_SETUP_MARGIN one size smaller where hold
#    allows.
# Cells that exist before and keep their master and place are LOCKED while
# detailed placement makes room for new and moved ones. Global routing then
# routes the changed nets again, and detailed routing routes every net from
# the guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

# extracted parasitics, read for each corner
# Nets that repair changes get placement estimates; the others keep their
# extracted values.
proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/6_0_eco_$tag.spef
    set ::eco_spef $spef
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {tag} {
    puts [format "eco: %s setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $tag \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
    puts "eco: $tag max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
}

# Each signal net's pins: instance, pin, master, place and orientation.
proc eco_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

eco_extract before

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read. Read before the extraction, they left 30 hold
# misses from wgt_data unseen in run 026, so they are read again on the
# extracted parasitics, as sign-off reads them.
read_sdc $::env(TIMING_CONSTRAINTS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
}
eco_report before

set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
set before_nets [eco_signatures $block]
global_route -start_incremental

# port registers near the mean clock arrival
# The tree was balanced on estimated wires, and the extracted latencies of
# the port registers miss the sign-off's 44 ps window (run 029: the weight
# input registers up to 97 ps late, the output registers 50 ps early). Their
# leaves move (flow/port_clocks.tcl). After each round the changed clock nets
# lose their wires and the top is extracted again, so that those nets get
# estimates and every other net keeps its extracted values.
proc port_clocks_refresh {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eco_extract ports
}
if {$::env(ECO_PASS) == 1} {
    source [file join [file dirname [info script]] .. port_clocks.tcl]
    read_sdc $::env(TIMING_CONSTRAINTS)
    eco_report "port clocks"
}

# Passes 2 and 3 work on the routed and extracted result of the pass before
# and leave the clock tree's wires as routed, apart from the register clock
# pins below: a clock
# edit judged on estimates needs a further routing and extraction before its
# paths can be repaired (run 031: leaves estimated at +19 ps routed +93 ps).
if {$::env(ECO_PASS) >= 2} {
    # insert_buffer stops with EST-0104 right after read_spef: estimate, and
    # read the extracted values over the estimates again
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::eco_spef
    }
    # register clock pins on a long branch net
    # The tree builder hung a few registers on an upper branch net, up to
    # 133 um from its driver (run 031: u_output/rounded_valid, 152.8 ps of
    # clock slew at TT against 60 ps, and 154.9 ps at SS, since the wire sets
    # it). A BUFx4 beside each register whose clock pin sees more than
    # ECO_CLOCK_SLEW ps at SS takes the long wire, and drives the register
    # over a few microns.
    set clock_buffer BUFx4_ASAP7_75t_L
    set pass2_nets {}
    set slow_pins 0
    set micron [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        # registers only, as sign-off counts them: a buffer at a clock
        # gate's input would move its whole branch
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {![llength $pin]} {
            eco_fail "no timing pin for [$inst getName]/CLK"
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_CLOCK_SLEW)} {
            continue
        }
        lassign [$inst getLocation] x y
        set net [[$clock_pin getNet] getName]
        insert_buffer -buffer_cell $clock_buffer -net $net -load_pins [list "[$inst getName]/CLK"] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_clock_pin_$slow_pins -net_name eco_clock_pin_net_$slow_pins
        puts [format "eco: %s/CLK %.1f ps at SS on %s, buffered" [$inst getName] $slew $net]
        lappend pass2_nets $net
        incr slow_pins
    }
    puts "eco: $slow_pins register clock pins buffered"

    # tile inputs over the view's slew limit
    # Broadcast nets into the tiles run in the channels between the tile
    # rows, and some routed far round (run 031: u_tile_4 bc_data[492], 755 ps
    # against 200 ps, 80 um from its driver by the straight way). Repair reads
    # its own estimate of such a net, which is short. Each tile input over
    # ECO_TILE_SLEW ps at SS gets a BUFx12f in the channel beside its pin, and
    # the net from the driver to it is global-routed again.
    set tile_buffer BUFx12f_ASAP7_75t_L
    set tile_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                eco_fail "no timing pin for $name"
            }
            set slew [get_property $pin slew_max]
            if {$slew <= $::env(ECO_TILE_SLEW)} {
                continue
            }
            lappend pass2_nets [[$iterm getNet] getName]
            # one micron outside the tile's edge nearest to the pin
            set pin_box [$iterm getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set edges [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $micron}] $py] \
                [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $micron}] $py] \
                [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $micron}]] \
                [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $micron}]]]
            lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
            insert_buffer -buffer_cell $tile_buffer -net [[$iterm getNet] getName] -load_pins [list $name] \
                -location [list [expr {double($bx) / $micron}] [expr {double($by) / $micron}]] \
                -buffer_name eco_tile_pin_$tile_pins -net_name eco_tile_pin_net_$tile_pins
            puts [format "eco: %s %.1f ps at SS, buffered" $name $slew]
            incr tile_pins
        }
    }
    puts "eco: $tile_pins tile input pins buffered"

    # The nets that lost a pin lose their wires and get estimates, as the
    # port clocks' nets do in pass 1; the rest keep their extracted values.
    if {[llength $pass2_nets]} {
        port_clocks_refresh [lsort -unique $pass2_nets]
        read_sdc $::env(TIMING_CONSTRAINTS)
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::eco_spef
        }
        eco_report "pins buffered"
    }
}

# port registers' clocks by cell choice (flow/port_clock_sizing.tcl)
# Pass 3 works on pass 2's routed tree, with the clock pins of pass 2
# buffered: clock buffers change master only, so the extracted parasitics
# keep timing them, and the port budgets are read again from the new mean.
if {$::env(ECO_PASS) >= 3} {
    source [file join [file dirname [info script]] .. port_clock_sizing.tcl]
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::eco_spef
    }
    read_sdc $::env(TIMING_CONSTRAINTS)
    eco_report "port clock sizing"
}

# setup by Vt swaps
# Only the cells of the data paths under ECO_SETUP_MARGIN change, from LVT to
# SLVT of the same size, so that pins and wires stay and the extracted
# parasitics keep timing them. (repair_timing estimates again every net on a
# cell it touches, which made a trial read the wgt_valid paths 25 ps worse.)
proc eco_vt_swap {margin_ps rounds} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
            # the capturing register too, whose SLVT twin needs less setup time
            set end [get_property $path endpoint]
            if {![get_property $end is_port]} {
                set register [get_cells -of_objects $end]
                if {[regexp {^(SDFH.*_ASAP7_75t_)L$} [get_property $register ref_name] -> stem]} {
                    set faster [get_lib_cells -quiet */${stem}SL]
                    if {[llength $faster]} {
                        dict set candidates [get_full_name $register] [lindex $faster 0]
                    }
                }
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                    || [get_property $pin is_hierarchical]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
                    set faster [get_lib_cells -quiet */${stem}SL]
                    if {[llength $faster]} {
                        dict set candidates [get_full_name $cell] [lindex $faster 0]
                    }
                }
            }
        }
        if {[dict size $candidates] == 0} {
            break
        }
        dict for {name lib_cell} $candidates {
            replace_cell [get_cells $name] $lib_cell
            incr swapped
        }
        eco_report "Vt swap round [expr {$round + 1}], [dict size $candidates] cells"
    }
    return $swapped
}
set swapped [eco_vt_swap $::env(ECO_SETUP_MARGIN) 3]
puts "eco: $swapped cells swapped to SLVT"

# input buffers
# An input buffer whose pin sees more than ECO_PORT_SLEW ps from the wire to
# its port moves next to the port; detailed placement puts it on a row.
set port_moves 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_PORT_SLEW) || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        incr port_moves
        puts [format "eco: %s moves to port %s, %.1f ps at its input" [$inst getName] [$bterm getName] $slew]
    }
}
puts "eco: $port_moves input buffers moved"

# output repeaters
# Repair leaves the wire from a driver to an output port alone, because a
# port has no slew limit, and the scan chain's last buffer drives its port
# from the tile it leaves. A driver more than 150 um from its output port
# gets BUFx4f repeaters on the straight line to it, one for every 100 um
# (run 031: scan_out[30], 390 um from the north row to the south edge, 681
# ps of wire and 2,057 ps of slew at the port).
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set repeaters 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
        continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($port_x - $driver_x) + abs($port_y - $driver_y)) / double($micron)}]
    if {$distance <= 150} {
        continue
    }
    set count [expr {int($distance / 100)}]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set name "port_repeater_${repeaters}"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {int($driver_x + $fraction * ($port_x - $driver_x))}] \
            [expr {int($driver_y + $fraction * ($port_y - $driver_y))}]
        $inst setPlacementStatus PLACED
        set downstream [odb::dbNet_create $block "port_repeater_net_${repeaters}"]
        set upstream [$bterm getNet]
        $bterm disconnect
        $bterm connect $downstream
        [$inst findITerm A] connect $upstream
        [$inst findITerm Y] connect $downstream
        incr repeaters
    }
    puts [format "eco: %d repeaters to output port %s, %.0f um from its driver %s" \
        $count [$bterm getName] $distance [$driver getName]]
}
global_connect
puts "eco: $repeaters output repeaters"

# The swaps and moves leave the estimator's state behind the timer's
# (EST-0104), so the extracted parasitics are read again; the pins they name
# are unchanged.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
}

# slew, capacitance and hold
# Setup repair by repair_timing is left out, as above; hold repair keeps
# setup whole on its own estimates. Slew is repaired again after hold repair,
# whose buffers add load.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# A path whose setup slack at SS cannot pay for the full margin at FF (a
# delay cell costs about 2.5 times at SS what it gives at FF) is left by the
# repair above; pass 3 repairs those again at no margin (on run 031's routed
# top after the port clock sizing, the weight inputs had 53 ps of setup and
# missed hold by 16 ps).
if {$::env(ECO_PASS) >= 3 && [sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
}

# delay cells on setup paths
# Earlier port-register clocks take hold from paths that hold repair had
# padded for the old clocks, such as wgt_data into the weight input registers
# (two HB4 cells, 210 ps at SS, run 029), and those paths then miss setup. On
# each path under ECO_SETUP_MARGIN, a delay cell steps down one size at a time
# as long as every hold path through it keeps ECO_HOLD_MARGIN.
proc eco_min_slack_through {pin} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc eco_delay_relief {margin_ps hold_ps} {
    set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
    set stepped 0
    for {set round 0} {$round < 3} {incr round} {
        # names first, because a swapped cell leaves the paths found before it stale
        set cells {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                    || [get_property $pin is_hierarchical]} {
                    continue
                }
                if {[regexp {^HB[2-4]xp67_} [get_property [get_cells -of_objects $pin] ref_name]]} {
                    dict set cells [get_full_name $pin] 1
                }
            }
        }
        set changed 0
        foreach name [dict keys $cells] {
            set pin [get_pins $name]
            set cell [get_cells -of_objects $pin]
            regexp {^(HB[2-4]xp67)_ASAP7_75t_(S?L)$} [get_property $cell ref_name] -> stem vt
            set target [get_lib_cells -quiet */[dict get $smaller $stem]_ASAP7_75t_$vt]
            if {![llength $target]} {
                continue
            }
            set original [lindex [get_lib_cells */${stem}_ASAP7_75t_$vt] 0]
            replace_cell $cell [lindex $target 0]
            if {[eco_min_slack_through [get_pins $name]] < $hold_ps} {
                replace_cell [get_cells -of_objects [get_pins $name]] $original
            } else {
                incr changed
                incr stepped
            }
        }
        if {!$changed} {
            break
        }
        eco_report "delay cells, round [expr {$round + 1}]"
    }
    return $stepped
}
puts "eco: [eco_delay_relief $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] delay cells one size smaller"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_report "repaired, estimated"
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    # a trial of the edits and repair, without placement and routing
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
    puts "eco: plan only, nothing written"
    exit 0
}

# placement: only new, resized and moved cells may move
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        continue
    }
    lassign [dict get $before_cells $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# wires
# Every signal wire is removed and the top is routed again from its guides,
# which global routing updates for the nets whose pins changed. On the routed
# top the router kept the old wires but swept the whole die in each pass
# (27 minutes a pass, 324 markers left after the second with only eight nets
# removed), so a full detailed route from the guides is the shorter way.
set after_nets [eco_signatures $block]
set changed 0
dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        incr changed
    }
}
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [llength $locked] cells held, $changed nets changed, $removed nets to route again"
global_route -end_incremental

# route, repair antennas, fill
# The router's settings are the flow's (scripts/detail_route.tcl).
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

proc eco_route {arguments} {
    detailed_route {*}$arguments
    set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    if {$markers > 0} {
        eco_fail "$markers routing violations remain"
    }
}
eco_route $route_args
if {[check_antennas]} {
    repair_antennas
    eco_route $route_args
}
if {[check_antennas]} {
    eco_fail "antenna violations remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    eco_fail "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract after
eco_report after
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "eco: done"
