#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/engine/unit}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

python3 "$root/tests/unit/engine/make_cases.py" "$build/cases" --seed 1 > "$build/cases.log"
chunks=$(cat "$build/cases/decoder/count")

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_decoder -Mdir "$build/decoder_obj" -o tb_decoder \
  "$root/sim/fakeregfile_128x64.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root/rtl/cce_bist_mux.sv" "$root/rtl/cce_sram_128x64.sv" \
  "$root/rtl/cce_decoder_parser.sv" "$root/rtl/cce_decoder.sv" \
  "$root/tests/unit/engine/tb_decoder.sv" > "$build/decoder_verilator.log"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_engine -Mdir "$build/engine_obj" -o tb_engine \
  "$root/rtl/cce_pkg.sv" "$root/sim/fakeregfile_128x64.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$root/rtl/cce_bist_mux.sv" "$root/rtl/cce_sram_128x64.sv" \
  "$root/rtl/cce_hash.sv" "$root/rtl/cce_bucket_update.sv" "$root/rtl/cce_candidate.sv" \
  "$root/rtl/cce_parse.sv" "$root/rtl/cce_encoder.sv" "$root/rtl/cce_packer.sv" "$root/rtl/cce_compress.sv" \
  "$root/rtl/cce_engine_bist.sv" "$root/rtl/cce_decoder_parser.sv" "$root/rtl/cce_decoder.sv" \
  "$root/rtl/cce_engine_control.sv" "$root/rtl/cce_engine_ingress.sv" "$root/rtl/cce_engine_drain.sv" \
  "$root/rtl/cce_engine_memory_mux.sv" "$root/rtl/cce_engine.sv" \
  "$root/tests/unit/engine/tb_engine.sv" > "$build/engine_verilator.log"
engine_chunks=$(cat "$build/cases/engine/count")

failed=0

check() {
  name=$1
  log=$2
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|^ERROR|Assertion failed|%Error" "$log"; then
    echo "pass: $name $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL: $name (see $log)"
    failed=1
  fi
}

for run in "copy=0" "copy=0 ingress_percent=20 seed=2" "copy=1" "copy=1 drain_percent=40 seed=3" \
           "copy=1 drain_delay=300 ingress_percent=50 seed=4" "copy=1 long_stall=600 drain_percent=80 seed=5" \
           "copy=1 long_stall=300 stall_beat=8 seed=6"; do
  arguments="+cases=$build/cases/decoder +chunks=$chunks"
  for item in $run; do
    arguments="$arguments +$item"
  done
  log="$build/decoder_$(echo "$run" | tr ' =' '_-').log"
  "$build/decoder_obj/tb_decoder" $arguments > "$log" 2>&1 || true
  check "decoder $run" "$log"
done

for run in "out_percent=100" "ready_delay=1 send_delay=1 out_percent=40 seed=7" "out_percent=30 seed=2" "ready_delay=4 send_delay=3 in_percent=60 out_percent=70 seed=3" \
           "out_stall_cycle=9000 out_stall_length=3000 seed=4" "reset_cycle=12000 out_percent=80 seed=5"; do
  arguments="+cases=$build/cases/engine +chunks=$engine_chunks"
  for item in $run; do
    arguments="$arguments +$item"
  done
  log="$build/engine_$(echo "$run" | tr ' =' '_-').log"
  "$build/engine_obj/tb_engine" $arguments > "$log" 2>&1 || true
  check "engine $run" "$log"
done

exit $failed
