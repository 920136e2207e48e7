# the constraints of one mode as the tools read them, with every variable and port budget resolved
set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)
set corners {slow fast}
source scripts/handoff/libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the budgets count from the register nearest the mean clock arrival at both corners, so both are loaded
set ::clock_tree_built 1
read_sdc flow/$level.sdc
write_sdc -no_timestamp -digits 4 $output.raw

# the tool's banner and ruled lines are left out, and the units that the kit's libraries set are stated
set raw [open $output.raw]
set sdc [open $output.part w]
puts $sdc "# written by scripts/handoff/sdc.tcl from flow/$level.sdc with SIGNOFF_MODE=$mode"
puts $sdc "# the reason for each case analysis and exception is given beside it in flow/$level.sdc"
puts $sdc "set_units -time ps -capacitance fF"
while {[gets $raw line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    puts $sdc $line
}
close $raw
close $sdc
file delete $output.raw

# the mean arrival that the budgets count from, for the budget table
set arrival [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
        puts $arrival [format "%s %s %s %.1f" $mode $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $arrival

# the file appears only once the session has succeeded, so that make never takes a partial one
file rename -force $output.part $output
