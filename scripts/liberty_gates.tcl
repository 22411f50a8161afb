# The kit's clock-gate cells state their CLK to GCLK arcs only when ENA or SE
# is high. With scan_en and test_mode held by case analysis, OpenSTA then
# passes no clock through the gates, and every register behind a gate goes
# untimed. gated_library returns a run-time copy of a sequential library
# without those conditions, kept under OUT_DIR, and the other libraries as
# they are.
proc gated_library {file out_dir} {
    if {![string match *_SEQ_* [file tail $file]]} {
        return $file
    }
    if {[string match *.gz $file]} {
        error "gated_library: $file is compressed"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
        error "gated_library: no clock-gate arc condition in $file"
    }
    file mkdir $out_dir
    set copy [file join $out_dir [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "gated_library: $count clock-gate arc conditions removed in $copy"
    return $copy
}
