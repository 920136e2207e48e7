#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/memtest/unit}
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failures=0

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# the clock gate bench simulates the kit's own model of the ICG cell
if [ ! -f "$kit_cells" ]; then
  echo "FAIL: kit cell models not found at $kit_cells (is FLOW_HOME set?)"
  exit 1
fi

mkdir -p "$build"

declare -A sources
kit_logic="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v ${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
sources[tb_sram_wrapper]="sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v $kit_logic rtl/cce_bist_mux.sv rtl/cce_sram_128x64.sv rtl/cce_sram_32x46.sv"
sources[tb_engine_bist]="${sources[tb_sram_wrapper]} rtl/cce_engine_bist.sv"
sources[tb_sync]="rtl/cce_reset_sync.sv rtl/cce_sync.sv"
sources[tb_clock_gate]="$kit_cells rtl/cce_clock_gate.sv"

build_bench() {
  local bench=$1
  local files=""
  for file in ${sources[$bench]} tests/unit/$bench.sv; do
    case $file in
      /*) files="$files $file" ;;
      *) files="$files $root/$file" ;;
    esac
  done
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module $bench -Mdir "$build/$bench" -o $bench $files > "$build/$bench.verilator.log" 2>&1 \
    && iverilog -g2012 -o "$build/$bench.vvp" $files > "$build/$bench.iverilog.log" 2>&1
}

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL;
# a run listed as negative must fail
run_bench() {
  local simulator=$1
  local expect=$2
  local bench=$3
  shift 3
  local name="$simulator $bench $*"
  local log="$build/$bench.$simulator.$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_').log"
  if [ $simulator = verilator ]; then
    timeout 120 "$build/$bench/$bench" "$@" > "$log" 2>&1
  else
    timeout 300 vvp -n "$build/$bench.vvp" "$@" > "$log" 2>&1
  fi
  local last
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  local passed=no
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=yes
  fi
  if [ $# -eq 0 ]; then
    grep "^FIGURE" "$log" | sort -u | sed "s/^/  /"
  fi
  if [ $expect = pass ] && [ $passed = yes ]; then
    echo "pass      $name"
  elif [ $expect = fail ] && [ $passed = no ] && [ -n "$last" ]; then
    echo "pass      $name (fails as it must)"
  else
    echo "FAIL      $name (see $log)"
    failures=$((failures + 1))
  fi
}

for bench in tb_sram_wrapper tb_engine_bist tb_sync tb_clock_gate; do
  if ! build_bench $bench; then
    echo "FAIL      build of $bench (see $build/$bench.*.log)"
    failures=$((failures + 1))
  fi
done

for simulator in verilator iverilog; do
  run_bench $simulator pass tb_sram_wrapper
  run_bench $simulator pass tb_sync
  run_bench $simulator pass tb_clock_gate
  run_bench $simulator pass tb_engine_bist
done

# stuck bits from the macro models' fault hook
run_bench verilator pass tb_engine_bist +sram_fault=bank[4] +expect_fail=010
run_bench verilator pass tb_engine_bist +sram_fault=bank +expect_fail=1ff
run_bench verilator pass tb_engine_bist +sram_fault=u_offset_table +expect_table_fail=1
run_bench iverilog pass tb_engine_bist +sram_fault=bank[7] +expect_fail=080
run_bench verilator fail tb_engine_bist +sram_fault=bank[4]

# faults on the macro pins behind the multiplexer
run_bench verilator pass tb_engine_bist +pin_fault=1 +expect_fail=004
run_bench verilator pass tb_engine_bist +pin_fault=2 +expect_fail=004
run_bench verilator pass tb_engine_bist +pin_fault=3 +expect_fail=020
run_bench verilator pass tb_engine_bist +pin_fault=4 +expect_fail=040
run_bench verilator pass tb_engine_bist +pin_fault=5 +expect_fail=100
run_bench verilator pass tb_engine_bist +pin_fault=6 +expect_fail=002
run_bench verilator pass tb_engine_bist +pin_fault=7 +expect_fail=001
run_bench verilator pass tb_engine_bist +pin_fault=8 +expect_table_fail=1
run_bench verilator pass tb_engine_bist +pin_fault=9 +expect_fail=008
run_bench verilator fail tb_engine_bist +pin_fault=9

if [ $failures -ne 0 ]; then
  echo "memtest: $failures failed"
  exit 1
fi
echo "memtest: all passed"
