#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/top/unit
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 \
  -Mdir "$build/collector" --top-module collector_tb -o collector_tb \
  rtl/cce_pkg.sv rtl/cce_clock_gate.sv rtl/cce_beat_fifo.sv rtl/cce_byte_packer.sv \
  rtl/cce_dst_port.sv rtl/cce_collector.sv tests/unit/top/icg_model.sv tests/unit/top/collector_tb.sv \
  > "$build/collector.build.log" 2>&1

status=0
for run in "+seed=1" "+seed=2 +dst_pressure=40" "+seed=3 +dst_pressure=70 +size_pressure=80" \
           "+seed=4 +engine_pause=60" "+seed=5 +dst_pressure=30 +size_pressure=95 +engine_pause=20" \
           "+seed=6 +fill_only=1"; do
  log="$build/collector$(echo "$run" | tr ' +=' '___').log"
  "$build/collector/collector_tb" $run > "$log" 2>&1 || true
  if grep -qx PASS "$log" && ! grep -q '%Error' "$log"; then
    echo "PASS collector $run"
  else
    echo "FAIL collector $run (see $log)"
    status=1
  fi
done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 \
  -Mdir "$build/regs" --top-module regs_tb -o regs_tb \
  rtl/cce_sync.sv rtl/cce_reset_sync.sv rtl/cce_regs.sv rtl/cce_reg_cdc.sv tests/unit/top/regs_tb.sv \
  > "$build/regs.build.log" 2>&1

for run in "" "+core_period_ps=7300" "+core_period_ps=3900" "+core_offset_ps=444" "+core_offset_ps=518"; do
  log="$build/regs$(echo "$run" | tr ' +=' '___').log"
  "$build/regs/regs_tb" $run > "$log" 2>&1 || true
  if grep -qx PASS "$log" && ! grep -q '%Error' "$log"; then
    echo "PASS regs $run"
  else
    echo "FAIL regs $run (see $log)"
    status=1
  fi
done

exit $status
