#!/bin/bash
# ============================================================================
# run_corner.sh : build and run the corner-case bench
# ============================================================================
set -u

# An output folder may be given, else build/corner. A second argument names
# another tree whose design.json and RTL replace this one's, so that the
# same runs judge it.
out=${1:+$(realpath -m "$1")}
tree=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."
out=${out:-$PWD/build/corner}
tree=${tree:-$PWD}
mkdir -p "$out"

if [ ! -f "$tree/design.json" ]; then
  echo "corner bench: no design.json in $tree"
  exit 1
fi
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$tree")
models="sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v"
bench="tb/ccu_tb_pkg.sv tb/ccu_tb.sv tests/ccu_corner_tb.sv"

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module ccu_corner_tb \
       -Mdir "$out/obj" -o ccu_corner_tb $rtl $models $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "corner bench: build failed"
  exit 1
fi

# Runs and their plusargs. The reset runs start from random register
# values, so that the outputs before the first clk edge are not zero by
# chance of the simulator.
runs=(
  "+corner=reset_outputs +verilator+rand+reset+2 +verilator+seed+1"
  "+corner=reset_outputs +verilator+rand+reset+2 +verilator+seed+2"
  "+corner=parked_overload +seed=1"
  "+corner=parked_overload +seed=2"
  "+corner=deferral_wrap +flood_slots=9000"
  "+corner=deferral_wrap +flood_slots=9000 +own_returns=1"
  "+corner=deferral_wrap +flood_slots=12000"
  "+corner=deferral_wrap +flood_slots=4000"
  "+corner=deferral_wrap +flood_slots=14400"
  "+corner=deferral_wrap +flood_slots=15263 +slot_cycles=1 +interval_slots=64"
  "+corner=deferral_wrap +flood_slots=16000 +own_returns=1"
  "+corner=deferral_wrap +flood_slots=16000"
  "+corner=deferral_wrap +flood_slots=16000 +slot_cycles=1 +interval_slots=64"
  "+corner=deferral_wrap +flood_slots=16000 +bank=9"
  "+corner=wheel_lane_share +seed=5"
  "+corner=late_uniform +seed=3"
)

# Four at a time
for run in "${runs[@]}"; do
  echo "$run"
done | xargs -P 4 -I {} sh -c \
  'name=$(echo "{}" | tr -d "+" | tr " " ","); timeout 300 "$0/obj/ccu_corner_tb" +test=external {} +period_ns=1.17647 > "$0/$name.log" 2>&1' "$out"

# A run listed in signoff/pending under corner/NAME is a known miss, as in
# run_internal.sh
passed=0
failed=0
listed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  known=$(grep -c "^corner/$name " signoff/pending)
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

echo "corner: $passed passed, $failed failed, $listed listed misses"
[ "$failed" = 0 ]
