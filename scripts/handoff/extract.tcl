# parasitics of a final database, with the kit's one set of extraction rules
set corners typical
source scripts/handoff/libraries.tcl
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
