# cut rules that the kit's technology leaves out, given to the router

# V1 corner spacing
# the deck asks 30 nm corner to corner between V1 cuts whose M2 ends flush with the cut (V1.S.3), where the
# kit's technology has 18 nm. The router reads the corner-only form (a cut spacing table with a parallel run
# length) from a LEF alone, as written by scripts/via_tech_lef.py. A database made from the kit's LEF gets a
# plain 30 nm V1 spacing here instead, which is stricter than the deck where cuts overlap in x or y. The rule
# stays in the written database, so later routing passes keep it.
set v1 [[ord::get_db_tech] findLayer V1]
set v1_spacing [expr {round(0.030 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
if {[llength [$v1 getTechLayerCutSpacingTableDefRules]] == 0
        && [lsearch -exact [lmap rule [$v1 getV54SpacingRules] {$rule getSpacing}] $v1_spacing] < 0} {
    set rule [odb::dbTechLayerSpacingRule_create $v1]
    $rule setSpacing $v1_spacing
}
