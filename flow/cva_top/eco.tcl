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
    eco_spef_record
    eco_read_spef
}

# Nets changed since the extraction get placement estimates (pass 4 on).
# read_spef leaves every net that its file does not annotate without wire
# parasitics, so that passes 1 to 3 timed the nets they had changed and
# their wires removed with pin loads only: on run 032's routed top, the
# weight input registers' branch read +57 ps from the mean at SS extracted,
# and the same branch with its wires removed and read this way would have
# been early (pass 1's leaves, estimated +19 ps, routed +93 ps). From pass 4
# the extraction is read with OpenROAD's estimate of each changed net merged
# in (flow/spef_merge.py). A net is changed when it had no wire at the
# extraction, or its pins (instance, pin, place, orientation; not the
# master, since a Vt swap keeps the wires) differ from then.
set eco_estimate_changed [expr {$::env(ECO_PASS) >= 4}]
set eco_flow_dir [file normalize [file join [file dirname [info script]] ..]]
set eco_python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}
proc eco_spef_record {} {
    set ::eco_spef_nets [dict create]
    if {!$::eco_estimate_changed} {
        return
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        dict set ::eco_spef_nets [$net getName] [eco_net_pins $net]
    }
}
# nets whose parasitics in $::eco_spef are known to hold although they changed
proc eco_spef_mark_fresh {names} {
    if {!$::eco_estimate_changed} {
        return
    }
    set block [ord::get_db_block]
    foreach name $names {
        dict set ::eco_spef_nets $name [eco_net_pins [$block findNet $name]]
    }
}
proc eco_read_spef {} {
    set files {}
    foreach corner $::env(CORNERS) {
        dict set files $corner $::eco_spef
    }
    if {$::eco_estimate_changed} {
        set changed {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
                || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            set name [$net getName]
            if {![dict exists $::eco_spef_nets $name] || [dict get $::eco_spef_nets $name] ne [eco_net_pins $net]} {
                lappend changed $name
            }
        }
        if {[llength $changed]} {
            set stem [file rootname $::eco_spef]
            set list [open ${stem}_changed.txt w]
            puts $list [join $changed \n]
            close $list
            estimate_parasitics -placement -spef_file ${stem}_estimate.spef
            foreach corner $::env(CORNERS) {
                set estimate ${stem}_estimate_$corner.spef
                if {![file exists $estimate]} {
                    eco_fail "no estimate $estimate"
                }
                if {[catch {exec $::eco_python [file join $::eco_flow_dir spef_merge.py] \
                    $::eco_spef $estimate ${stem}_changed.txt ${stem}_merged_$corner.spef} message]} {
                    eco_fail "spef_merge: $message"
                }
                puts "eco: $corner: $message"
                dict set files $corner ${stem}_merged_$corner.spef
            }
            puts "eco: [llength $changed] changed nets timed on estimates"
        }
    }
    dict for {corner file} $files {
        read_spef -corner $corner $file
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
eco_read_spef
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
    eco_read_spef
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
        eco_read_spef
        eco_report "pins buffered"
    }
}

# late port-register leaves on a branch buffer of their own
# (flow/port_branches.tcl), timed on estimates of the changed nets
if {$::env(ECO_PASS) >= 4} {
    estimate_parasitics -placement
    source [file join [file dirname [info script]] .. port_branches.tcl]
    read_sdc $::env(TIMING_CONSTRAINTS)
    eco_read_spef
    eco_report "port branches"
}

# port registers' clocks by cell choice (flow/port_clock_sizing.tcl)
# Pass 3 works on pass 2's routed tree, with the clock pins of pass 2
# buffered: clock buffers change master only, so the extracted parasitics
# keep timing them, and the port budgets are read again from the new mean.
if {$::env(ECO_PASS) >= 3} {
    source [file join [file dirname [info script]] .. port_clock_sizing.tcl]
    estimate_parasitics -placement
    eco_read_spef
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

# Where an input port's first cell goes: next to the port, or, from pass 5,
# where the port's wire leaves the channel beside a macro that stands between
# the port and the rows. The north tile row reaches to 2.16 um from the north
# edge and has no rows above it, so a cell put beside a north port lands
# below the tile, and its wire runs along the edge to the channel between two
# tiles, down the channel and back under the tile (pass 4: cfg_hwdata[18]'s
# BUFx12f placed at 179.2, 315.4 um below its port at 179.0, 377.4 um, about
# 240 um of wire, 350.3 ps at its input against 320 ps). At the channel's
# end below the macro the wire is about half as long. In database units.
proc eco_port_site {bterm} {
    set block [ord::get_db_block]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$::env(ECO_PASS) < 5} {
        return [list $px $py]
    }
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {80 * $micron}]
    set gap $micron
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set m [$inst getBBox]
        if {$py >= [$die yMax] - $reach && $px >= [$m xMin] && $px <= [$m xMax] && [$m yMax] >= $py - $reach} {
            set y [expr {[$m yMin] - $gap}]
        } elseif {$py <= [$die yMin] + $reach && $px >= [$m xMin] && $px <= [$m xMax] && [$m yMin] <= $py + $reach} {
            set y [expr {[$m yMax] + $gap}]
        } elseif {$px <= [$die xMin] + $reach && $py >= [$m yMin] && $py <= [$m yMax] && [$m xMin] <= $px + $reach} {
            set x [expr {[$m xMax] + $gap}]
            set y [expr {$py - [$m yMin] < [$m yMax] - $py ? [$m yMin] - $gap : [$m yMax] + $gap}]
            return [list $x $y]
        } elseif {$px >= [$die xMax] - $reach && $py >= [$m yMin] && $py <= [$m yMax] && [$m xMax] >= $px - $reach} {
            set x [expr {[$m xMin] - $gap}]
            set y [expr {$py - [$m yMin] < [$m yMax] - $py ? [$m yMin] - $gap : [$m yMax] + $gap}]
            return [list $x $y]
        } else {
            continue
        }
        set x [expr {$px - [$m xMin] < [$m xMax] - $px ? [$m xMin] - $gap : [$m xMax] + $gap}]
        return [list $x $y]
    }
    return [list $px $py]
}

# input buffers
# An input buffer whose pin sees more than ECO_PORT_SLEW ps from the wire to
# its port moves next to the port (eco_port_site); detailed placement puts it
# on a row.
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
        lassign [eco_port_site $bterm] site_x site_y
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        incr port_moves
        puts [format "eco: %s moves to %.1f, %.1f um for port %s, %.1f ps at its input" [$inst getName] \
            [expr {double($site_x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($site_y) / [$block getDbUnitsPerMicron]}] [$bterm getName] $slew]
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
eco_read_spef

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

# input nets over their slew limit (pass 4)
# Repair leaves a net that a port drives alone, and hold repair put an HB4
# on cfg_hwdata[18] 95 um from its port, whose routed wire (about 200 um,
# mostly M3 and M6) gave it 329.9 ps at SS against 320 ps in run 032; moved
# to its port in a trial, it read 339.3 ps. A port net whose load sees more
# than ECO_PORT_SLEW ps at SS gets a BUFx12f at the port, which takes the
# wire; repair then sees the net behind it.
if {$::env(ECO_PASS) >= 4} {
    # insert_buffer needs the estimator's state current (EST-0104)
    estimate_parasitics -placement
    eco_read_spef
    set port_buffers 0
    set micron [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set worst 0.0
        set loads {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                eco_fail "no timing pin for $name"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lappend loads [get_full_name $pin]
        }
        if {$worst <= $::env(ECO_PORT_SLEW) || ![llength $loads]} {
            continue
        }
        lassign [eco_port_site $bterm] site_x site_y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins $loads \
            -location [list [expr {double($site_x) / $micron}] [expr {double($site_y) / $micron}]] \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_buffer_net_$port_buffers
        puts [format "eco: input %s, %.1f ps at a load, buffered at its port" [$bterm getName] $worst]
        incr port_buffers
    }
    puts "eco: $port_buffers input ports buffered"
    if {$port_buffers} {
        estimate_parasitics -placement
        eco_read_spef
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        eco_report "input ports buffered"
    }
}

# hold and setup in one window (pass 4)
# On a port path whose capture clock is far from the budget's reference, a
# delay cell that buys hold at FF costs about 2.5 times as much setup at SS,
# and repair_timing leaves such paths (RSZ-0064, run 032: 34 wgt_data paths,
# -22.5 ps at FF, with setup +15 ps at SS). For each endpoint still under 0
# ps of hold, every buffer and delay cell with one load on its worst hold
# path steps through BUFx2 SLVT and LVT and HB1 to HB4, keeping the cell
# whose worse of hold and of setup less ECO_SETUP_MARGIN, through that cell,
# is largest; an endpoint still under 0 ps then gets a delay cell at its D
# pin, sized the same way.
# Endpoints launched from a tile are held to ECO_TILE_HOLD_MARGIN ps rather
# than 0: the tile's timing views read the tile's port paths up to 21.0 ps
# better than flat timing of both netlists (run 032, make tile-port-slack),
# where u_share_adder/arrival_data[149] from u_tile_5 missed hold at FF by
# 1.7 ps while the views gave it 6.6 ps.
# {score hold setup} through a pin in ps: the score is the worse of hold less
# its target and setup less ECO_SETUP_MARGIN
proc eco_window_score {pin target} {
    set hold 1e30
    set setup 1e30
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    return [list [expr {min($hold - $target, $setup - $::env(ECO_SETUP_MARGIN))}] $hold $setup]
}
# A cell that meets both (score at least 0) stays. Otherwise, of the masters
# that meet both, the one with the most setup, that is the least delay; when
# none does, the best score. A master whose output slew at SS would exceed
# 250 ps is not taken: in a trial, BUFx2 repeaters that repair had put on
# long wires became HB1 cells, and the repair of their slew after this step
# took 8.7 ps of hold back.
proc eco_window_size {output target} {
    set masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
        HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $output]]]
    set original [[$inst getMaster] getName]
    set first [list $original {*}[eco_window_score [get_pins $output] $target]]
    if {[lindex $first 1] >= 0} {
        return [list $original {*}$first]
    }
    set trials [list $first]
    foreach master $masters {
        if {$master eq $original} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[get_property [get_pins $output] slew_max] > 250} {
            continue
        }
        lappend trials [list $master {*}[eco_window_score [get_pins $output] $target]]
    }
    set meeting {}
    foreach trial $trials {
        if {[lindex $trial 1] >= 0} {
            lappend meeting $trial
        }
    }
    if {[llength $meeting]} {
        set best [lindex [lsort -real -decreasing -index 3 $meeting] 0]
    } else {
        set best [lindex [lsort -real -decreasing -index 1 $trials] 0]
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return [list $original {*}$best]
}
# {endpoint {target cells}}: the endpoint's hold target in ps and the
# single-load buffers and delay cells of its worst hold path
proc eco_window_ends {paths target ends} {
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $end is_port] || [dict exists $ends [get_full_name $end]]} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                || [get_property $pin is_hierarchical]} {
                continue
            }
            set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$db_inst getMaster] isBlock]} {
                continue
            }
            set loads [lsearch -all -inline [lmap iterm [[[$db_inst findITerm Y] getNet] getITerms] \
                {$iterm isInputSignal}] 1]
            if {[regexp {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_S?L$} [[$db_inst getMaster] getName]] && [llength $loads] == 1} {
                lappend cells [get_full_name $pin]
            }
        }
        dict set ends [get_full_name $end] [list $target $cells]
    }
    return $ends
}
set window_ends {}
if {$::env(ECO_PASS) >= 4} {
    set window_ends [eco_window_ends [find_timing_paths -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_TILE_HOLD_MARGIN) -from [get_cells u_tile_*]] \
        $::env(ECO_TILE_HOLD_MARGIN) {}]
    set window_ends [eco_window_ends [find_timing_paths -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 0] 0 $window_ends]
}
if {[dict size $window_ends]} {
    set window_cells 0
    set micron [$block getDbUnitsPerMicron]
    # the cells on each path first, by master alone
    dict for {end entry} $window_ends {
        lassign $entry target cells
        foreach cell $cells {
            lassign [eco_window_size $cell $target] original best score hold setup
            if {$original ne $best} {
                incr window_cells
                puts [format "eco: window %s: %s %s to %s, hold %.1f ps, setup %.1f ps" \
                    $end $cell $original $best $hold $setup]
            }
        }
    }
    # then a delay cell at each D pin still under its target
    set fills {}
    dict for {end entry} $window_ends {
        if {[get_property [get_pins $end] slack_min] < [lindex $entry 0]} {
            lappend fills $end
        }
    }
    if {[llength $fills]} {
        estimate_parasitics -placement
        eco_read_spef
    }
    set window_fills 0
    set fill_outputs {}
    foreach end $fills {
        set db_pin [sta::sta_to_db_pin [get_pins $end]]
        lassign [[$db_pin getInst] getLocation] x y
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $end] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco_window_fill_$window_fills -net_name eco_window_fill_net_$window_fills
        # the new cell drives the endpoint, in whatever module holds it
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $end]] -filter "direction == output"]
        if {[llength $driver] != 1} {
            eco_fail "no single driver of $end after its fill"
        }
        dict set fill_outputs $end [get_full_name $driver]
        incr window_fills
    }
    if {$window_fills} {
        estimate_parasitics -placement
        eco_read_spef
        dict for {end output} $fill_outputs {
            lassign [eco_window_size $output [lindex [dict get $window_ends $end] 0]] \
                original best score hold setup
            puts [format "eco: window %s: fill %s (%s), hold %.1f ps, setup %.1f ps" $end $best $output $hold $setup]
        }
    }
    estimate_parasitics -placement
    eco_read_spef
    eco_report "window, $window_cells cells resized, $window_fills filled"
}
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
