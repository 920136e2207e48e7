# swaps of a cell to another flavour, one per line as "instance master", applied to the database in memory. A
# name that is not in the database, or a master that the libraries lack, stops the stage.
proc apply_swaps {file} {
    set block [ord::get_db_block]
    if {![file exists $file]} {
        error "no list of swaps at $file"
    }
    set swaps [open $file]
    set count 0
    while {[gets $swaps line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
            error "swap $name to $master names nothing"
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr count
    }
    close $swaps
    puts "swaps applied from [file tail $file]: $count"
}
