set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/hold_eco.odb
source flow/setup.tcl

# swaps that the hold stage made on its own extraction; the ECO's are in its database already
set block [ord::get_db_block]
source flow/apply_swaps.tcl
apply_swaps $build/hold_eco_swaps.txt

# net names
# a net that was moved off its port keeps the port's name, and a netlist written from here would join it to the
# port again. It is renamed.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        set name [string map {[ _ ] {}} [$net getName]]_inner
        puts "net [$net getName] is not on its port and becomes $name"
        $net rename $name
    }
}

# fill
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# results
source flow/scan_map.tcl
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
