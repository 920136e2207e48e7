# the ECO's swaps on extracted wires, written into a database of their own
# In the session that swaps a flip-flop's master, OpenSTA reads setup wrongly afterwards (flow/hold_swap.tcl), so
# the hold stage that follows reads a database with the swaps already made.
set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/eco.odb
source flow/setup.tcl
source flow/apply_swaps.tcl
apply_swaps $build/eco_swaps.txt
write_db $build/eco_swapped.odb
