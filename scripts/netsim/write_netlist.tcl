read_db $::env(DATABASE)
set block [ord::get_db_block]

# a net that scan stitching moved off its port keeps the port's name, and the netlist would join it to the
# port again. It is renamed, as the final stage does.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        set name [string map {[ _ ] {}} [$net getName]]_inner
        puts "net [$net getName] is not on its port and becomes $name"
        $net rename $name
    }
}

write_verilog $::env(NETLIST)
