source scripts/handoff/pins.tcl
set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_DB)

set table [open $::env(HANDOFF_PINS) w]
puts $table "# written by scripts/handoff/pin_order.tcl from the final database of $level"
puts $table "# outline [outline]"
if {$level eq "cce_engine"} {
    puts $table "# offsets in um from the south edge to the pin centre, with the block placed R0 (u_engine0, u_engine2) and MY (u_engine1, u_engine3)"
} else {
    puts $table "# offsets in um to the pin centre, from the west end of the south and north edges and from the south end of the east edge"
}
puts $table [join [pin_columns $level] "\t"]
set rows [pin_rows $level]
foreach row $rows {
    puts $table [join $row "\t"]
}
close $table
puts "pin order: [llength $rows] pins of $level"
