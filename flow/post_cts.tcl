set block [ord::get_db_block]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clock pins
# Each SRAM gets a clock buffer of its own at its clock pin, fed from the net
# above the nearest leaf of the ungated register tree. Joined to the leaf
# itself, up to five SRAMs shared one leaf over 30 to 100 um of wire and were
# clocked about 240 ps after its registers at SS.
if {[info exists ::memory_clocks] && [llength $::memory_clocks]} {
    set root [lindex $::memory_clocks 0 1]
    set leaves {}
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
                dict set leaves [$net getName] [centre [$inst getBBox]]
            }
        }
    }
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set count 0
    foreach entry $::memory_clocks {
        lassign $entry name net_name
        if {$net_name ne $root} {
            error "post_cts.tcl: SRAM $name is clocked by $net_name, not $root"
        }
        set pin [[$block findInst $name] findITerm clk]
        lassign [centre [$pin getBBox]] pin_x pin_y
        set nearest ""
        set best 1e18
        dict for {leaf location} $leaves {
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        set source [$block findNet $nearest]
        set driver [$source getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
            set source [[[$driver getInst] findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$count]
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_sram_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $pin connect $net
        puts [format "cts: %s clock from %s through clkbuf_sram_%d, leaf %.1f um away" \
            $name [$source getName] $count [expr {$best / double([$block getDbUnitsPerMicron])}]]
        incr count
    }
    detailed_placement
}

# port budgets after the tree
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers before timing is repaired.
set ::clock_tree_built 1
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
