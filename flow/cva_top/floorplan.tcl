# die from the tile row and the placed area
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set db [ord::get_db]

set tile_area 0.0
set memory_area 0.0
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {$name eq "cva_tile"} {
        set tile_area [expr {$tile_area + $area}]
        set tile $master
    } elseif {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* $name]} {
            set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
            set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / $micron / $micron - $area}]
        }
    }
}
set placed_area [expr {$tile_area + $memory_area + ($cell_area + $scan_area) * $::env(OUTLINE_GROWTH)}]
set core_area [expr {$placed_area / ($::env(OUTLINE_UTILIZATION) / 100.0)}]

# The core is as wide as four tiles and three channels, and as tall as the
# utilization then needs, in whole pairs of rows.
set tile_width [expr {[$tile getWidth] / $micron}]
set tile_height [expr {[$tile getHeight] / $micron}]
set channel $::env(TILE_CHANNEL)
set core_width [expr {4 * $tile_width + 3 * $channel}]
set core_height [expr {0.54 * ceil($core_area / $core_width / 0.54)}]

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: tiles %.1f um2, memories %.1f um2, cells %.1f um2, scan swap %+.1f um2, growth %.2f" \
    $tile_area $memory_area $cell_area $scan_area $::env(OUTLINE_GROWTH)]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%, die aspect %.2f" \
    $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
