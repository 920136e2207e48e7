#!/bin/sh
# usage: run.sh [WAYS [SEED]]; without WAYS the package's value is used
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
ways=${1:-}
seed=${2:-1}
build=${BUILD:-$root/build/compress/unit}${ways:+-ways$ways}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

package="$root/rtl/cce_pkg.sv"
ways_option=""
if [ -n "$ways" ]; then
  package="$build/cce_pkg.sv"
  sed "s/localparam int WAYS = [0-9]*;/localparam int WAYS = $ways;/" "$root/rtl/cce_pkg.sv" > "$package"
  grep -q "localparam int WAYS = $ways;" "$package"
  ways_option="--ways $ways"
fi

python3 "$root/tests/unit/compress/make_cases.py" "$build/cases" --seed "$seed" --clear-before 6 $ways_option
chunks=$(cat "$build/cases/count")

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_compress -Mdir "$build/obj" -o tb_compress \
  "$package" "$root/sim/fakeregfile_128x64.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root/rtl/cce_bist_mux.sv" "$root/rtl/cce_sram_128x64.sv" \
  "$root/rtl/cce_hash.sv" "$root/rtl/cce_bucket_update.sv" "$root/rtl/cce_candidate.sv" \
  "$root/rtl/cce_parse.sv" "$root/rtl/cce_encoder.sv" "$root/rtl/cce_packer.sv" \
  "$root/rtl/cce_compress.sv" "$root/tests/unit/compress/tb_compress.sv" > "$build/verilator.log"

failed=0

run_cases() {
  cases=$1
  count=$2
  run=$3
  arguments="+cases=$build/$cases +chunks=$count"
  for item in $run; do
    arguments="$arguments +$item"
  done
  log="$build/$cases/$(echo "$run" | tr ' =' '_-').log"
  "$build/obj/tb_compress" $arguments > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|^ERROR|Assertion failed|%Error" "$log"; then
    echo "pass: $cases $run"
  else
    echo "FAIL: $cases $run (see $log)"
    failed=1
  fi
}

# 1024 groups, 8 steps of own reads ahead of group 0, 9 stages and the last word
for run in "full_percent=0 write_mode=0 max_cycles=1043" "full_percent=30 write_mode=0 seed=2" \
           "full_percent=0 write_mode=1 seed=3" "full_percent=0 write_mode=2 seed=4" \
           "full_percent=0 write_mode=3 seed=5" "full_percent=50 write_mode=3 seed=6" \
           "full_percent=90 write_mode=1 seed=7" "full_percent=20 write_mode=3 seed=8 reset_chunk=6 reset_cycles=700"; do
  run_cases cases "$chunks" "$run"
done

# stalls between a bucket write and the next group's lookup of row 0
# input stalls alone, full FIFO alone, then both
python3 "$root/tests/unit/compress/make_cases.py" "$build/row_zero" --seed "$seed" --kinds row_zero,row_zero $ways_option \
  > "$build/row_zero.log"
for run in "full_percent=0 write_mode=2 seed=9" "full_percent=40 write_mode=0 seed=10" "full_percent=20 write_mode=3 seed=14"; do
  run_cases row_zero 2 "$run"
done
# four-state run of the first chunks in Icarus
if ! iverilog -g2012 -o "$build/tb_compress.vvp" -s tb_compress \
  "$package" "$root/sim/fakeregfile_128x64.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root/rtl/cce_bist_mux.sv" "$root/rtl/cce_sram_128x64.sv" \
  "$root/rtl/cce_hash.sv" "$root/rtl/cce_bucket_update.sv" "$root/rtl/cce_candidate.sv" \
  "$root/rtl/cce_parse.sv" "$root/rtl/cce_encoder.sv" "$root/rtl/cce_packer.sv" \
  "$root/rtl/cce_compress.sv" "$root/tests/unit/compress/tb_compress.sv" > "$build/iverilog.log" 2>&1; then
  echo "FAIL: four-state, Icarus does not compile the unit (see $build/iverilog.log)"
  exit 1
fi
log="$build/four_state.log"
vvp -n "$build/tb_compress.vvp" +cases="$build/cases" +chunks=3 +full_percent=30 +write_mode=3 > "$log" 2>&1 || true
if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|^ERROR" "$log"; then
  echo "pass: four-state, 3 chunks"
else
  echo "FAIL: four-state (see $log)"
  failed=1
fi

exit $failed
