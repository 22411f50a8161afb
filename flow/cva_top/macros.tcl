set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $micron}]
set core_south [expr {[$core yMin] / $micron}]
set core_north [expr {[$core yMax] / $micron}]
set die_width [expr {[[$block getDieArea] dx] / $micron}]
set die_height [expr {[[$block getDieArea] dy] / $micron}]

# Places an instance with its lower left corner near (x, y), then moves it by
# less than a pitch so that the named pin lies on the M4 and M5 tracks. A tile
# goes to a multiple of 0.144 um, where its own M3 and M5 tracks meet the top's.
proc place {inst x y orient pin} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    lassign [$inst getLocation] left bottom
    if {[[$inst getMaster] getName] eq "cva_tile"} {
        set shift_x [expr {-$left % round(0.144 * $micron)}]
        set shift_y 0
    } else {
        set box [[$inst findITerm $pin] getBBox]
        set track [expr {round(0.012 * $micron)}]
        set pitch [expr {round(0.048 * $micron)}]
        set shift_x [expr {($track - ([$box xMin] + [$box xMax]) / 2) % $pitch}]
        set shift_y [expr {($track - ([$box yMin] + [$box yMax]) / 2) % $pitch}]
    }
    $inst setLocation [expr {$left + $shift_x}] [expr {$bottom + $shift_y}]
    $inst setPlacementStatus FIRM
}

proc instances {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

# keep-out
# The sensor keep-out is a hard placement blockage with routing blockages on
# M1 to M4, 20 um square, centred 45% of the width from the west edge and 55%
# of the height from the south edge.
set keepout_x [expr {0.45 * $die_width}]
set keepout_y [expr {0.55 * $die_height}]
set keepout [lmap value [list [expr {$keepout_x - 10}] [expr {$keepout_y - 10}] \
    [expr {$keepout_x + 10}] [expr {$keepout_y + 10}]] {expr {round($value * $micron)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows that cross the keep-out are split around it, because tap and endcap
# insertion cuts rows at macros but not at placement blockages. The rows
# just above and below it are split too: the grid cuts the rail on the
# keep-out's edge, and a cell there had no VSS rail (a drop of 15 mV
# through the fill cells' pins).
lassign $keepout keepout_west keepout_south keepout_east keepout_north
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_south [expr {$keepout_south - $row_height}]
set keepout_north [expr {$keepout_north + $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_south || [$box yMin] >= $keepout_north ||
        [$box xMax] <= $keepout_west || [$box xMin] >= $keepout_east} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set origin [$box xMin]
    set bottom [$box yMin]
    set west_sites [expr {($keepout_west - $origin) / $spacing}]
    set east_origin [expr {$origin + $spacing * int(ceil(($keepout_east - $origin) / double($spacing)))}]
    set east_sites [expr {([$box xMax] - $east_origin) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin $bottom $orient $direction $west_sites $spacing
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_origin $bottom $orient $direction $east_sites $spacing
    }
}

# The corridors beside the keep-out carry the broadcast, the shares and the
# weight writes past it, so no memory stands in them.
set corridor_west [expr {$keepout_x - 10 - $::env(KEEPOUT_CORRIDOR)}]
set corridor_east [expr {$keepout_x + 10 + $::env(KEEPOUT_CORRIDOR)}]

# tiles
# Tiles 0 to 3 form the south row, west to east, with their pins facing north.
# Tiles 4 to 7 form the north row, mirrored about x so their pins face south.
set tiles [instances $block cva_tile {^u_tile_(\d)$}]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / $micron}]
set tile_height [expr {[$tile_master getHeight] / $micron}]
set pitch [expr {$tile_width + $::env(TILE_CHANNEL)}]
dict for {index tile} $tiles {
    set column [expr {$index % 4}]
    if {$index < 4} {
        place $tile [expr {$core_west + $column * $pitch}] $core_south R0 bc_data\[0\]
    } else {
        place $tile [expr {$core_west + $column * $pitch}] [expr {$core_north - $tile_height}] MX bc_data\[0\]
    }
}

# weight pins of the tile, from its own abstract
set weight_west 1e9
set weight_east -1e9
foreach mterm [$tile_master getMTerms] {
    if {[string match wt_data* [$mterm getName]]} {
        set box [$mterm getBBox]
        set weight_west [expr {min($weight_west, [$box xMin] / $micron)}]
        set weight_east [expr {max($weight_east, [$box xMax] / $micron)}]
    }
}

# weight banks
# Each bank stands between its tile's pin edge and the centre band, with its
# pin edge facing the tile's weight pins. It stands east of the pins, turned
# to face west, unless that would put it in a corridor.
set banks [instances $block fakeram_256x128 {u_banks/g_bank\\\[(\d)\\\]}]
set bank_width 16.72
set bank_height 84.0
set gap $::env(BANK_GAP)
dict for {index bank} $banks {
    set tile [dict get $tiles $index]
    set tile_west [expr {[[$tile getBBox] xMin] / $micron}]
    set east_x [expr {$tile_west + $weight_east + $gap}]
    set west_x [expr {$tile_west + $weight_west - $gap - $bank_width}]
    set facing_west [expr {$east_x + $bank_width <= $corridor_west || $east_x >= $corridor_east}]
    set x [expr {$facing_west ? $east_x : $west_x}]
    if {$index < 4} {
        set y [expr {$core_south + $tile_height + $gap}]
        set orient [expr {$facing_west ? "R0" : "MY"}]
    } else {
        set y [expr {$core_north - $tile_height - $gap - $bank_height}]
        set orient [expr {$facing_west ? "MX" : "R180"}]
    }
    place $bank $x $y $orient rd_out\[0\]
}

# line buffers
# Planes 0 to 2 sit in the south half and 3 to 5 in the north half, at the
# west end where vin enters, with their pins facing west.
set planes [instances $block fakeram_256x128 {u_line_buffer/g_plane\\\[(\d)\\\]}]
set spacing [expr {$bank_width + $::env(LINE_BUFFER_GAP)}]
dict for {index plane} $planes {
    set x [expr {$core_west + $::env(LINE_BUFFER_GAP) + ($index % 3) * $spacing}]
    if {$index < 3} {
        place $plane $x [expr {$core_south + $tile_height + $gap}] R0 rd_out\[0\]
    } else {
        place $plane $x [expr {$core_north - $tile_height - $gap - $bank_height}] MX rd_out\[0\]
    }
}

# window buffers
# Pair 0 stands west of the west corridor and pair 1 east of the east corridor,
# in the centre band, back to back so that the inner macro faces the keep-out
# column and the outer one faces its end of the spine.
set spine_middle [expr {($core_south + $tile_height + $core_north - $tile_height) / 2}]
set window_width 33.25
set window_height 46.8
set y [expr {$spine_middle - $window_height / 2}]
set windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_window_buffer/g_pair\\\[(\d)\\\]\.u_(low|high)} [$inst getName] -> pair half]} {
        dict set windows $pair $half $inst
    }
}
set inner_west [expr {$corridor_west - $window_width}]
set outer_west [expr {$inner_west - $::env(WINDOW_GAP) - $window_width}]
set outer_east [expr {$corridor_east + $window_width + $::env(WINDOW_GAP)}]
place [dict get $windows 0 low] $outer_west $y R0 rd_out\[0\]
place [dict get $windows 0 high] $inner_west $y MY rd_out\[0\]
place [dict get $windows 1 low] $corridor_east $y R0 rd_out\[0\]
place [dict get $windows 1 high] $outer_east $y MY rd_out\[0\]

set unplaced [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" ? [$inst getName] : [continue]}}]
if {[llength $unplaced]} {
    error "macros.tcl: no place for $unplaced"
}
puts [format "keep-out: centre (%.2f, %.2f) um, corridors %.2f to %.2f um" $keepout_x $keepout_y $corridor_west $corridor_east]
