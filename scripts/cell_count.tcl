set root [file dirname [file dirname [file normalize [info script]]]]
set target_cells 215000
set target_srams 18
set failed 0

# planned standard cells, derived in the specification (planned size)
set planned {cva_tile 29300 cva_top 29700}
set growth_limit 10.0

# A placed database older than the floorplan is left from an earlier run.
proc placed_database {root level} {
    set results $root/build/$level/results/asap7/$level/base
    set floorplan $results/2_floorplan.odb
    foreach stage {3_6_place_repair_timing 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
        set database $results/$stage.odb
        if {[file exists $database] && (![file exists $floorplan] || [file mtime $database] >= [file mtime $floorplan])} {
            return $database
        }
    }
    return ""
}

# fill, tap and decap cells carry no logic and are left out
proc physical_only {master} {
    return [expr {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] ||
                  [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}]
}

foreach {level override} {cva_tile TILE_DATABASE cva_top TOP_DATABASE} {
    set database [expr {[info exists ::env($override)] ? $::env($override) : [placed_database $root $level]}]
    if {$database eq "" || ![file readable $database]} {
        puts "cell_count: FAIL $level has no placed database"
        set failed 1
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $database} message] || [set chip [$db getChip]] eq "NULL"} {
        puts "cell_count: FAIL $level cannot read $database"
        set failed 1
        continue
    }

    set cells 0
    set excluded 0
    set unplaced 0
    set macros [dict create]
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr macros [$master getName]
        } elseif {[physical_only $master]} {
            incr excluded
            continue
        } else {
            incr cells
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
    }
    set srams 0
    dict for {name count} $macros {
        if {[string match fakeram* $name]} {
            incr srams $count
        }
    }
    set tiles [expr {[dict exists $macros cva_tile] ? [dict get $macros cva_tile] : 0}]
    dict set counts $level [list $cells $srams $tiles]

    puts [format "%-9s %6d standard cells, %2d SRAMs, %d tiles, %d unplaced, %d fill/tap/decap cells excluded, %s" \
        $level $cells $srams $tiles $unplaced $excluded [file tail $database]]
    dict for {name count} $macros {
        puts [format "%-9s   macro %-18s %d" $level $name $count]
    }
    if {$unplaced} {
        puts "cell_count: FAIL $level has $unplaced unplaced cells"
        set failed 1
    }
    set growth [expr {100.0 * ($cells - [dict get $planned $level]) / [dict get $planned $level]}]
    puts [format "%-9s %+.1f%% from the planned %d (at most %+.0f%%)" $level $growth [dict get $planned $level] $growth_limit]
    if {$growth > $growth_limit} {
        puts "cell_count: FAIL $level has grown [format %.1f $growth]% over its planned size"
        set failed 1
    }
}

# all levels, the tile counted once for every instance
if {[info exists counts] && [dict size $counts] == 2} {
    lassign [dict get $counts cva_tile] tile_cells tile_srams
    lassign [dict get $counts cva_top] top_cells top_srams tiles
    set cells [expr {$tiles * $tile_cells + $top_cells}]
    set srams [expr {$tiles * $tile_srams + $top_srams}]
    set deviation [expr {100.0 * ($cells - $target_cells) / $target_cells}]
    set plan [expr {$tiles * [dict get $planned cva_tile] + [dict get $planned cva_top]}]
    puts [format "all       %d x %d + %d = %d standard cells, %+.1f%% from the estimate of %d, %+.1f%% from the plan of %d" \
        $tiles $tile_cells $top_cells $cells $deviation $target_cells [expr {100.0 * ($cells - $plan) / $plan}] $plan]
    puts [format "all       %d SRAMs (target %d)" $srams $target_srams]
    if {$tiles != 8} {
        puts "cell_count: FAIL cva_top holds $tiles tiles, not 8"
        set failed 1
    }
    if {$srams != $target_srams} {
        puts "cell_count: FAIL $srams SRAMs, not $target_srams"
        set failed 1
    }
} else {
    puts "cell_count: FAIL the count over all levels needs both levels"
    set failed 1
}

puts "cell_count: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
