set root [file dirname [file dirname [file normalize [info script]]]]
set limit 32.0
set failed 0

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

set total [dict create L 0 SL 0 R 0]
set levels 0
foreach {level override copies} {cva_tile TILE_DATABASE 8 cva_top TOP_DATABASE 1} {
    set database [expr {[info exists ::env($override)] ? $::env($override) : [placed_database $root $level]}]
    if {$database eq "" || ![file readable $database]} {
        puts "vt_share: FAIL $level has no placed database"
        set failed 1
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $database} message] || [set chip [$db getChip]] eq "NULL"} {
        puts "vt_share: FAIL $level cannot read $database"
        set failed 1
        continue
    }
    set block [$chip getBlock]

    set count [dict create L 0 SL 0 R 0]
    set excluded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[physical_only $master]} {
            incr excluded
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
            dict incr count $flavor
        } else {
            puts "vt_share: FAIL $level has [$master getName] of no known threshold flavor"
            set failed 1
        }
    }

    set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
    set share [expr {$cells ? 100.0 * [dict get $count SL] / $cells : 0.0}]
    puts [format "%-9s LVT %6d  SLVT %6d  RVT %6d  SLVT share %5.1f%% (limit %.0f%%), %d fill/tap/decap cells excluded, %s" \
        $level [dict get $count L] [dict get $count SL] [dict get $count R] $share $limit $excluded [file tail $database]]
    if {$cells == 0 || $share > $limit} {
        puts [format "vt_share: FAIL %s SLVT share %.1f%% over %.0f%%" $level $share $limit]
        set failed 1
    }
    foreach flavor {L SL R} {
        dict incr total $flavor [expr {$copies * [dict get $count $flavor]}]
    }
    incr levels
}

# all levels, the tile counted once for every instance
if {$levels == 2} {
    set cells [expr {[dict get $total L] + [dict get $total SL] + [dict get $total R]}]
    set share [expr {100.0 * [dict get $total SL] / $cells}]
    puts [format "%-9s LVT %6d  SLVT %6d  RVT %6d  SLVT share %5.1f%% (limit %.0f%%), 8 x cva_tile + cva_top" \
        all [dict get $total L] [dict get $total SL] [dict get $total R] $share $limit]
    if {$share > $limit} {
        puts [format "vt_share: FAIL SLVT share over all levels %.1f%% over %.0f%%" $share $limit]
        set failed 1
    }
} else {
    puts "vt_share: FAIL share over all levels needs both levels"
    set failed 1
}

puts "vt_share: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
