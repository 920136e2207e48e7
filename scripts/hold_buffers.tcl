# hold buffers of a final database by what they serve: scan shift (a chain that ends at a scan input), macro
# inputs (a register file's or, at the top, an engine's or the offset table's pin), or other logic. The repair
# names every buffer it adds hold*, and a buffer of a chain is counted by the pins where the chain ends; one that
# ends at several kinds counts once, the first of macro, scan, other.
if {![info exists ::env(HOLD_DB)] || ![file readable $::env(HOLD_DB)]} {
    puts "FAIL hold buffers: no database in HOLD_DB"
    exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc ends {inst} {
    set kinds {}
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set net [$output getNet]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set next [$load getInst]
        if {[string match hold* [$next getName]]} {
            lappend kinds {*}[ends $next]
        } elseif {[[$next getMaster] isBlock]} {
            lappend kinds macro
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } else {
            lappend kinds other
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend kinds other
    }
    return $kinds
}

set counts [dict create macro 0 scan 0 other 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set kinds [ends $inst]
    if {![llength $kinds]} {
        puts "FAIL hold buffers: [$inst getName] drives nothing"
        exit 1
    }
    foreach kind {macro scan other} {
        if {$kind in $kinds} {
            dict incr counts $kind
            break
        }
    }
}
puts [format "hold buffers %s: %d in all, %d on scan shift paths, %d on macro inputs, %d on other paths" \
    [$block getName] $total [dict get $counts scan] [dict get $counts macro] [dict get $counts other]]
