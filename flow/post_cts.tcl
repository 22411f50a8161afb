set block [ord::get_db_block]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clock pins
# Each SRAM clock pin joins the leaf net of the ungated register tree nearest
# to it, so the SRAMs are clocked with the registers that talk to them.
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
        $pin connect [$block findNet $nearest]
        puts [format "cts: %s clock from %s, %.1f um away" $name $nearest [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }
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
estimate_parasitics -placement
