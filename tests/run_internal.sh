#!/bin/bash
# ============================================================================
# run_internal.sh : build and run the internal-check bench
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# An output folder may be given, else build/internal
out=${1:-build/internal}
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v"
bench="tb/ccu_tb_pkg.sv tb/ccu_tb.sv tests/ccu_internal_tb.sv"

if ! verilator --binary --timing -Wno-fatal -j 2 --top-module ccu_internal_tb \
       -Mdir "$out/obj" -o ccu_internal_tb $rtl $models $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "internal bench: build failed"
  exit 1
fi

# Runs and their plusargs
runs=(
  "+test=external +inject=parity"
  "+test=external +inject=parked_bit"
  "+test=external +inject=returns"
  "+test=external +inject=wake_hold"
  "+test=external +inject=parity_forward"
  "+test=workload"
  "+test=wheel +seed=11"
  "+test=incast +seed=13"
  "+test=stalls +seed=17"
  "+test=fullwheel"
  "+test=parking +seed=19"
  "+test=parking +seed=21"
)

# A run listed in signoff/pending under internal/NAME is a known miss: it is
# still run and printed, and fails the script only if it starts to pass, so
# that the row is removed.
passed=0
failed=0
listed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  timeout 300 "$out/obj/ccu_internal_tb" $run +period_ns=1.17647 > "$log" 2>&1
  known=$(grep -c "^internal/$name " signoff/pending)
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    if [ "$known" != 0 ]; then
      failed=$((failed + 1))
      echo "FAIL  $name passes but is listed in signoff/pending"
    else
      passed=$((passed + 1))
      echo "pass  $name"
    fi
  elif [ "$known" != 0 ]; then
    listed=$((listed + 1))
    echo "miss  $name (listed in signoff/pending)"
    grep -m 3 'ERROR' "$log"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 5 'ERROR' "$log"
  fi
done

echo "internal: $passed passed, $failed failed, $listed listed misses"

# Resets, overload, deferral and lane sharing, in a bench of their own
bash tests/run_corner.sh "$out/corner"
corner=$?

[ "$failed" = 0 ] && [ "$corner" = 0 ]
