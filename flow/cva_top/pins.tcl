set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]

proc ports {block patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend bits [list $bit $name]
            }
        }
        lappend found {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    }
    return $found
}

# Spreads the pins evenly from start to end along one edge, alternating
# between two layers and snapping each to its own track.
proc place_row {names edge start end layers} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[[$block getDieArea] dx] / $micron}]
    set height [expr {[[$block getDieArea] dy] / $micron}]
    set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
    set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch
        set along [expr {$offset + $pitch * round(($start + $index * $step - $offset) / $pitch)}]
        switch $edge {
            west {set location [list 0 $along]}
            east {set location [list $width $along]}
            north {set location [list $along $height]}
            south {set location [list $along 0]}
        }
        set size [expr {$layer in {M6 M7} ? {0.032 0.256} : {0.024 0.192}}]
        if {$edge in {west east}} {
            set size [lreverse $size]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# The tiles block M1 to M6, so pins facing a tile row use M7, and the streams
# enter between the rows, around the middle of the spine.
set middle [expr {$height / 2}]

# voxel and weight streams, west edge
place_row [ports $block {wgt_ready wgt_valid wgt_data*}] west [expr {$middle - 110}] [expr {$middle - 45}] {M4 M6}
place_row [ports $block {vin_ready vin_valid vin_data*}] west [expr {$middle - 40}] [expr {$middle + 40}] {M4 M6}

# voxel output, east edge
place_row [ports $block {vout_ready vout_valid vout_data*}] east [expr {$middle - 40}] [expr {$middle + 40}] {M4 M6}

# ahb-lite, north edge
set ahb [ports $block {hclk hresetn cfg_hsel cfg_haddr* cfg_htrans* cfg_hwrite cfg_hsize* cfg_hburst* cfg_hprot* cfg_hready cfg_hwdata* cfg_hreadyout cfg_hresp cfg_hrdata* cfg_irq}]
place_row $ahb north [expr {0.30 * $width}] [expr {0.30 * $width + 60}] {M7}

# clock, reset and test, south edge
# The scan ports of tile t sit below column t % 4 of the tile rows, under the
# tile's own scan pins, with the south tile's four before the north tile's.
# The chains of the top's own registers and the controls sit mid-die.
set tile [[ord::get_db] findMaster cva_tile]
set core_west [expr {[[$block getCoreArea] xMin] / $micron}]
set pitch [expr {[$tile getWidth] / $micron + $::env(TILE_CHANNEL)}]
foreach direction {in out} {
    set box [[$tile findMTerm "scan_${direction}\[0\]"] getBBox]
    set offset [expr {[$box xMin] / $micron}]
    for {set column 0} {$column < 4} {incr column} {
        set names {}
        foreach t [list $column [expr {$column + 4}]] {
            foreach bit {0 1 2 3} {
                lappend names "scan_${direction}\[[expr {4 * $t + $bit}]\]"
            }
        }
        set start [expr {$core_west + $column * $pitch + $offset}]
        place_row $names south $start [expr {$start + 4.48}] {M7}
    }
}
set top_chains {}
foreach bit {32 33 34 35 36 37 38 39} {
    lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_row [concat [ports $block {clk rst_n scan_en test_mode}] $top_chains] south \
    [expr {0.5 * $width - 6}] [expr {0.5 * $width + 6}] {M7}

set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
set placed [llength [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? 1 : [continue]}}]]
if {$placed != $signals} {
    error "pins.tcl: placed $placed pins of $signals"
}
