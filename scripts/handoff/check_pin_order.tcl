source scripts/handoff/pins.tcl
set level $::env(HANDOFF_LEVEL)
set file $::env(HANDOFF_PINS)
read_db $::env(HANDOFF_DB)

# the committed table
set columns [pin_columns $level]
set name_column [lsearch $columns pin]
set listed {}
set problems {}
set listed_outline ""
set channel [open $file]
while {[gets $channel line] >= 0} {
    if {[regexp {^# outline (.*)$} $line -> listed_outline] || [string match "#*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {$fields eq $columns} {
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        lappend problems "unreadable line: $line"
        continue
    }
    dict set listed [lindex $fields $name_column] $fields
}
close $channel

# the database, field by field
if {$listed_outline ne [outline]} {
    lappend problems "outline '$listed_outline' in the table, '[outline]' in the database"
}
set found {}
foreach row [pin_rows $level] {
    set name [lindex $row $name_column]
    dict set found $name 1
    if {![dict exists $listed $name]} {
        lappend problems "$name is not in the table"
        continue
    }
    foreach column $columns value $row listed_value [dict get $listed $name] {
        if {$value ne $listed_value} {
            lappend problems "$name: $column $listed_value in the table, $value in the database"
        }
    }
}
foreach name [dict keys $listed] {
    if {![dict exists $found $name]} {
        lappend problems "$name is in the table but not in the database"
    }
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    puts "FAIL pin order $level: [llength $problems] differences between $file and the database"
    exit 1
}
puts "PASS pin order $level: [dict size $found] pins in $file match the database"
