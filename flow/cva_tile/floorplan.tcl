# outline from the synthesized cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match DFFHQN* $name]} {
        set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $micron / $micron - $area}]
    }
}

# Scan flops are swapped in after this step, so their extra area is counted
# here. Placement then adds taps and port buffers but removes the synthesis
# buffers, about as much area (OUTLINE_GROWTH, measured on the placed tile).
set placed_area [expr {($cell_area + $scan_area) * $::env(OUTLINE_GROWTH)}]
set core_area [expr {$placed_area / ($::env(OUTLINE_UTILIZATION) / 100.0)}]

# An even number of rows keeps the outer rails on one net, so a copy mirrored
# about x meets the same rails and straps.
set row 0.27
set rows [expr {2 * round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / (2 * $row))}]
set core_height [expr {$rows * $row}]
set step 0.432
set core_width [expr {$step * round($core_area / $core_height / $step)}]

set margin_x 0.864
set margin_y 0.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "outline: cells %.1f um2, scan swap %+.1f um2, growth %.2f, placed %.1f um2" \
    $cell_area $scan_area $::env(OUTLINE_GROWTH) $placed_area]
puts [format "outline: core %.3f x %.3f um (%d rows), aspect %.2f, utilization %.1f%%" \
    $core_width $core_height $rows [expr {$core_width / $core_height}] \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
