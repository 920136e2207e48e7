#!/usr/bin/env bash
set -uo pipefail
run=$1
here=$(cd "$(dirname "$0")" && pwd)
work=${NETSIM_DIR:-build/netsim}
threads=${NETSIM_THREADS:-2}
macros="sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v"
mkdir -p "$work"
started=$(date +%s)

label=$run-sim
case $run in
    bist-faults|scan-capture)
        label=$run
        ;;
esac

verdict() {
    echo "$1 $label: $2 ($(($(date +%s) - started)) s)"
    test "$1" = PASS
    exit
}

# inputs
for file in "$TOP_NETLIST" "$ENGINE_NETLIST" $macros "$here/netsim_tb.sv"; do
    test -s "$file" || verdict FAIL "$file is missing"
done
if grep -q "^module cce_engine\b" "$TOP_NETLIST"; then
    verdict FAIL "$TOP_NETLIST defines cce_engine itself, so the engine netlist would be read twice"
fi
netlists="$TOP_NETLIST $ENGINE_NETLIST"

# models
models=$work/cells.v
"$here/cell_models.sh" "$models" || verdict FAIL "no cell models"

# build
# a run that hangs is stopped by a time-out and fails. The Verilator model serves the scan and BIST runs alike, and is built again when an input changes or the
# netlists come from other paths. A build with the macro sites of its netlists serves the fault and capture runs.
build_verilator() {
    local directory=${1:-$work/verilator}
    local sources=${2:-$netlists}
    local sites=${3:-}
    local binary=$directory/netsim
    local files="$here/netsim_tb.sv $sources $models $macros"
    local inputs="$files${sites:+ $sites}"
    local defines=""
    test -n "$sites" && defines="+define+NETSIM_MACROS +incdir+$(dirname "$sites")"
    if [ -x "$binary" ] && [ "$(cat "$directory/inputs" 2>/dev/null)" = "$inputs" ]; then
        local stale=0
        for file in $inputs; do
            test "$file" -nt "$binary" && stale=1
        done
        test $stale -eq 0 && return 0
    fi
    rm -rf "$directory"
    timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --x-assign unique --x-initial unique -j "$threads" --output-split 20000 --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module netsim_tb $defines \
        -Mdir "$directory" -o netsim $files > "$directory.log" 2>&1 || return 1
    echo "$inputs" > "$directory/inputs"
}

# macro sites of a netlist pair, rewritten only when they change so that a build is not repeated
write_sites() {
    mkdir -p "$(dirname "$3")"
    python3 "$here/macro_sites.py" --top "$1" --engine "$2" --models "$models" $macros --output "$3.tmp" || return 1
    if cmp -s "$3.tmp" "$3"; then
        rm "$3.tmp"
    else
        mv "$3.tmp" "$3"
    fi
}

# spoilt netlists
# NETSIM_CUT names a file of pins to tie, which are tied in copies of the netlists under their own
# folder, and the netlists of the placed databases stay in the main folder
placed=$work/placed
if [ -n "${NETSIM_CUT:-}" ]; then
    test -s "$NETSIM_CUT" || verdict FAIL "$NETSIM_CUT is missing"
    work=$work/cut/$(basename "$(dirname "$NETSIM_CUT")")
    mkdir -p "$work"
    python3 "$here/cut_pins.py" --cuts "$NETSIM_CUT" --top "$TOP_NETLIST" --engine "$ENGINE_NETLIST" --output "$work" \
        || verdict FAIL "the pins of $NETSIM_CUT could not be tied"
    TOP_NETLIST=$work/cce_top.v
    ENGINE_NETLIST=$work/cce_engine.v
    netlists="$TOP_NETLIST $ENGINE_NETLIST"
fi

case $run in
    scan)
        python3 "$here/scan_chains.py" --top "$TOP_NETLIST" --engine "$ENGINE_NETLIST" --models "$models" $macros \
            --top-map "$TOP_SCAN_MAP" --engine-map "$ENGINE_SCAN_MAP" --chains "$work/chains.txt" \
            | tee "$work/scan_chains.log"
        traced=${PIPESTATUS[0]}
        test -s "$work/chains.txt" || verdict FAIL "no chain traced"
        build_verilator || verdict FAIL "Verilator build failed, see $work/verilator.log"
        timeout 300 "$work/verilator/netsim" +scan +chains="$work/chains.txt" ${NETSIM_PLUSARGS:-} 2>&1 | tee "$work/scan.log"
        grep -q "^netsim_tb scan: passed" "$work/scan.log" || verdict FAIL "a chain did not shift through, see $work/scan.log"
        test "$traced" -eq 0 || verdict FAIL "the chains shift, but the trace or the scan maps failed, see $work/scan_chains.log"
        verdict PASS "every chain of the top and of each engine copy shifts through at its traced length"
        ;;
    reset)
        timeout 600 iverilog -g2012 -o "$work/reset.vvp" -s netsim_tb "$here/netsim_tb.sv" $netlists "$models" $macros \
            > "$work/icarus_build.log" 2>&1 || verdict FAIL "Icarus build failed, see $work/icarus_build.log"
        timeout 600 vvp -n "$work/reset.vvp" +reset ${NETSIM_PLUSARGS:-} 2>&1 | tee "$work/reset.log"
        grep -q "^netsim_tb reset: passed" "$work/reset.log" || verdict FAIL "a control output is unknown after reset, see $work/reset.log"
        verdict PASS "every control output is known after the reset sequence"
        ;;
    bist)
        build_verilator || verdict FAIL "Verilator build failed, see $work/verilator.log"
        timeout 300 "$work/verilator/netsim" +bist +verilator+rand+reset+2 +verilator+seed+${NETSIM_SEED:-1} ${NETSIM_PLUSARGS:-} \
            2>&1 | tee "$work/bist.log"
        grep -q "^netsim_tb bist: passed" "$work/bist.log" || verdict FAIL "BIST did not pass on every macro in time, see $work/bist.log"
        verdict PASS "$(grep -o "[0-9]* of 37 macros passed" "$work/bist.log") within $(grep -o "bist_cycles [0-9]*" "$work/bist.log" | cut -d' ' -f2) core cycles"
        ;;
    bist-faults)
        write_sites $netlists "$work/sites/macro_sites.svh" || verdict FAIL "the macro sites were not found"
        build_verilator "$work/verilator_sites" "$netlists" "$work/sites/macro_sites.svh" \
            || verdict FAIL "Verilator build failed, see $work/verilator_sites.log"
        python3 "$here/bist_faults.py" --binary "$work/verilator_sites/netsim" --logs "$work/faults" --jobs "$threads" \
            --seed "${NETSIM_SEED:-1}" 2>&1 | tee "$work/faults.log"
        test "${PIPESTATUS[0]}" -eq 0 || verdict FAIL "$(grep "^bist faults:" "$work/faults.log" | sed 's/^bist faults: //' | grep . || echo "no summary"), see $work/faults.log"
        verdict PASS "$(grep "^bist faults:" "$work/faults.log" | sed 's/^bist faults: //')"
        ;;
    scan-capture)
        # netlists of the placed databases, before the tree and hold repair
        mkdir -p "$placed"
        for level in cce_top cce_engine; do
            database=$ENGINE_PLACED_DB
            test $level = cce_top && database=$TOP_PLACED_DB
            test -s "$database" || verdict FAIL "$database is missing"
            if [ ! -s "$placed/$level.v" ] || [ "$database" -nt "$placed/$level.v" ] \
                    || [ "$(cat "$placed/$level.source" 2>/dev/null)" != "$database" ]; then
                DATABASE=$database NETLIST=$placed/$level.v timeout 900 openroad -exit -no_init -threads 1 \
                    "$here/write_netlist.tcl" > "$placed/$level.log" 2>&1 \
                    || verdict FAIL "no netlist written from $database, see $placed/$level.log"
                echo "$database" > "$placed/$level.source"
            fi
        done

        loads=${NETSIM_LOADS:-32}

        # the same loads into either pair of netlists, one capture each, and the unloads. The final pair shares its
        # build with the fault runs.
        for pair in final placed; do
            sources=$netlists
            sites=sites
            build=$work
            if [ $pair = placed ]; then
                sources="$placed/cce_top.v $placed/cce_engine.v"
                sites=sites_placed
                build=$(dirname "$placed")
            fi
            write_sites $sources "$build/$sites/macro_sites.svh" || verdict FAIL "the macro sites of the $pair netlists were not found"
            rm -rf "$work/capture_$pair"
            python3 "$here/scan_capture.py" load --top ${sources% *} --engine ${sources#* } --models "$models" $macros \
                --seed "${NETSIM_SEED:-1}" --loads "$loads" --output "$work/capture_$pair" | tee "$work/capture_$pair.log"
            test "${PIPESTATUS[0]}" -eq 0 || verdict FAIL "the chains of the $pair netlists were not traced, see $work/capture_$pair.log"
            build_verilator "$build/verilator_$sites" "$sources" "$build/$sites/macro_sites.svh" \
                || verdict FAIL "Verilator build failed, see $build/verilator_$sites.log"
            seeds=$(seq "${NETSIM_SEED:-1}" $((${NETSIM_SEED:-1} + loads - 1)))
            echo "$seeds" | xargs -P "$threads" -I{} sh -c 'timeout 300 "$1/netsim" +capture +load="$2/load_{}.txt" \
                +unload="$2/unload_{}.txt" +read_seed={} +verilator+rand+reset+2 +verilator+seed+{} > "$2/run_{}.log" 2>&1' \
                run "$build/verilator_$sites" "$work/capture_$pair"
            for seed in $seeds; do
                grep -q "^netsim_tb capture: passed" "$work/capture_$pair/run_$seed.log" \
                    || verdict FAIL "load $seed did not run on the $pair netlists, see $work/capture_$pair/run_$seed.log"
            done
        done

        python3 "$here/scan_capture.py" compare --final "$work/capture_final" --placed "$work/capture_placed" \
            --top-map "$TOP_SCAN_MAP" --engine-map "$ENGINE_SCAN_MAP" 2>&1 | tee "$work/capture.log"
        test "${PIPESTATUS[0]}" -eq 0 || verdict FAIL "$(grep "^scan capture:" "$work/capture.log" | tail -1 | sed 's/^scan capture: //' | grep . || echo "no comparison"), see $work/capture.log"
        verdict PASS "$(grep "^scan capture:" "$work/capture.log" | tail -1 | sed 's/^scan capture: PASS, //')"
        ;;
    *)
        verdict FAIL "unknown run $run"
        ;;
esac
