# The tile is a hardened block at this level, and the netlist reader of the
# later steps accepts no parameters on a black box instance, so they are
# dropped. The tile is only ever built with its default COLUMNS.
set dump [tee -q -s result.string dump t:cva_tile]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:cva_tile
}
