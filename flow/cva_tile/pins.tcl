set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc bus_bits {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# pin order, west to east
# The window voxels come in four groups of 16 (one y row each), and each group
# feeds its own d and x adder tree, so the groups sit side by side with the
# weights, control and shares between the second and third.
set voxels [bus_bits $block {bc_data*}]
set order [lrange $voxels 0 255]
lappend order {*}[bus_bits $block {scan_in*}]
lappend order {*}[bus_bits $block {tile_index*}]
lappend order {*}[bus_bits $block {wt_data*}]
lappend order {*}[bus_bits $block bc_valid] {*}[bus_bits $block bc_first] {*}[bus_bits $block bc_last]
lappend order {*}[bus_bits $block rst] {*}[bus_bits $block clk] {*}[bus_bits $block scan_en] {*}[bus_bits $block test_mode]
lappend order {*}[bus_bits $block ps_valid] {*}[bus_bits $block {ps_data*}]
lappend order {*}[bus_bits $block {scan_out*}]
lappend order {*}[lrange $voxels 256 511]

set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
if {[llength $order] != $signals} {
    error "pins.tcl: ordered [llength $order] pins of $signals"
}

# north edge, alternating M3 and M5 on their own tracks
set die [$block getDieArea]
set west [expr {[$die xMin] / double($micron) + 2.0}]
set east [expr {[$die xMax] / double($micron) - 2.0}]
set north [expr {[$die yMax] / double($micron)}]
set step [expr {($east - $west) / ([llength $order] - 1)}]

set index 0
foreach name $order {
    set x [expr {$west + $index * $step}]
    if {$index % 2} {
        set layer M5
        set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        set size {0.024 0.192}
    } else {
        set layer M3
        set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
        set size {0.018 0.192}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $north] -pin_size $size -force_to_die_boundary
    incr index
}
puts "pins: [llength $order] on the north edge, pitch [format %.3f $step] um"
