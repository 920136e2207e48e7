# a copy of a final database with one pin moved along its edge, on which the pin-order check must fail
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(MOVED_PIN)]
if {$bterm eq "NULL"} {
    error "no pin $::env(MOVED_PIN)"
}

set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set status [$bpin getPlacementStatus]
set step [expr {round($::env(MOVED_BY) * [$block getDefUnits])}]
set shape [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus $status

write_db $::env(MOVED_DB)
puts "moved $::env(MOVED_PIN) by $::env(MOVED_BY) um into $::env(MOVED_DB)"
