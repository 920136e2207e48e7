#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local begin=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - begin)) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/    /'
  fi
}

# the engine's flow runs beside the function checks
make ci-flow > build/ci/flow.log 2>&1 &
flow=$!

step model python3 tests/model/run.py
step files make check-files
step unit_compress sh tests/unit/compress/run.sh
step unit_engine sh tests/unit/engine/run.sh
step unit_top sh tests/unit/top/run.sh
step unit_memories bash tests/unit/run_memtest.sh
step top_function signoff run signoff/cce_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/cce_top
step engine_function signoff run signoff/cce_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/cce_engine

begin=$SECONDS
if wait "$flow"; then
  passed=$((passed + 1))
  echo "PASS flow (the engine through placement, constraint and floorplan checks)"
else
  failed=$((failed + 1))
  failures+=("flow")
  echo "FAIL flow, last lines of build/ci/flow.log:"
  tail -30 build/ci/flow.log | sed 's/^/    /'
fi
grep -E "^(PASS|FAIL)" build/ci/flow.log | sed 's/^/    /'

step engine_early signoff run signoff/cce_engine.toml --early build/cce_engine/place.odb --out build/ci/cce_engine.early
step top_synth make top-synth
step top_early signoff run signoff/cce_top.toml --early build/cce_top/1_synth.v --out build/ci/cce_top.early

for log in build/ci/top_function.log build/ci/engine_function.log build/ci/engine_early.log build/ci/top_early.log; do
  if [ -f "$log" ]; then
    grep -E "^SIGNOFF|^figures" "$log" | sed "s|^|    $(basename "$log" .log): |"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
