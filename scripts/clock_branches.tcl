# Clock-gate branches of a placed or routed block: the clock latency of each
# register, grouped by the clock gate that drives its branch ("free" for the
# registers on the ungated tree), at the slow and the fast corner.
#
#   DATABASE  the block's .odb, with its tree built
#   SDC       the block's SDC (read with the tree built)
#   SPEF      optional: extracted parasitics, else placement estimates
#   REPORT    the report to write
#   SLOW_EXTRA, FAST_EXTRA  optional: macro Liberty files of each corner
#
# The report gives, per corner, the mean insertion delay, the mean latency of
# each branch, and the spread between the earliest and the latest branch.
# It fails when the database has no tree (no buffer of the tree builder, or
# no register with a propagated latency) or no clock gate.
source /opt/signoff/sdc.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
foreach {corner libraries} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${libraries}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    set extra [string toupper $corner]_EXTRA
    if {[info exists ::env($extra)]} {
        foreach file $::env($extra) {
            read_liberty -corner $corner $file
        }
    }
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {!$tree_buffers} {
    error "clock_branches.tcl: no clock tree in [file tail $::env(DATABASE)]"
}

# The clock gate above a register: walk up the clock net through buffers and
# inverters until a gate's GCLK or a port.
proc branch_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "none" }
        if {[llength [$net getBTerms]]} { return "free" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT"} { set driver $other; break }
        }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "none" }
    }
    return "none"
}

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
    error "clock_branches.tcl: no register has a propagated clock latency"
}

set branches {}
dict for {pin corners} $pins {
    set full [sta::get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "clock_branches.tcl: no database pin for $full" }
    dict lappend branches [branch_of $iterm] $corners
}
if {[dict size $branches] < 2} {
    error "clock_branches.tcl: no clock gate found"
}

set out [open $::env(REPORT) w]
puts $out "clock-gate branches of [file tail $::env(DATABASE)] ([expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted" : "placement estimates"}])"
puts $out [format "%d registers on %d branches" [dict size $pins] [dict size $branches]]
foreach corner {slow fast} {
    set rows {}
    dict for {branch list} $branches {
        set values [lmap c $list {expr {[dict get $c $corner] * 1e12}}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list $branch [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set rows [lsort -real -index 2 $rows]
    set first [lindex $rows 0]
    set last [lindex $rows end]
    puts $out ""
    puts $out [format "%s: mean insertion %.1f ps; branch means %.1f to %.1f ps, spread %.1f ps; registers %.1f to %.1f ps" \
        $corner [expr {[dict get $means $corner] * 1e12}] [lindex $first 2] [lindex $last 2] \
        [expr {[lindex $last 2] - [lindex $first 2]}] \
        [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 3}]] [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 4}]]]
    puts $out [format "  %-48s %6s %8s %8s %8s" branch regs mean min max]
    foreach row $rows {
        puts $out [format "  %-48s %6d %8.1f %8.1f %8.1f" {*}$row]
    }
}
close $out
puts "clock_branches: wrote $::env(REPORT)"
