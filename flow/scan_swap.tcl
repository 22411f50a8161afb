# scan flops
# Each DFFHQN becomes its SDFH twin of the same drive, which also has only QN,
# so the logic keeps its polarity. SE goes to scan_en. SI is tied to the flop's
# own QN until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match DFF* $name]} {
        continue
    }
    if {![string match DFFHQN* $name]} {
        error "scan_swap.tcl: [$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
