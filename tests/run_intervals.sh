#!/bin/bash
# ============================================================================
# run_intervals.sh : interval loads over seeds in the internal bench
# ============================================================================
set -u
cd "$(dirname "$0")/.."

seeds=8
only=
out=build/intervals
late=
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --case)  only=$2; shift 2 ;;
    --out)   out=$2; shift 2 ;;
    --late-slots) late="+late_slots=$2"; shift 2 ;;
    *)       echo "run_intervals.sh: unknown option $1"; exit 2 ;;
  esac
done
mkdir -p "$out/runs"
rm -f "$out"/runs/*

# Build
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v"
bench="tb/ccu_tb_pkg.sv tb/ccu_tb.sv tests/ccu_internal_tb.sv"

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module ccu_internal_tb \
       -Mdir "$out/obj" -o ccu_internal_tb $rtl $models $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "intervals: build failed"
  exit 1
fi

# Cases: queues, slots and cycles per slot. The first lies in the wheel,
# the others park every queue after every visit. Every case is held to 1.8
# requests per cycle below, since the testbench holds a case that offers
# less than 1.8 only to 1.795. A window of whole intervals cannot show more
# than is offered, and at 1.7996 offered (2,048 queues at 569 slots, 4,096
# at 2,276 slots of one cycle) runs P2 and S11 measured up to 0.004 below
# it, from the visits that the window's two ends cut. The first case
# therefore runs at 568 slots (2,048 / 1,136 = 1.8028) and the last at
# 2,260 (4,096 / 2,260 = 1.8124). The second offers 1.7996, but its parked
# queues measure above 1.86.
cases=(
  "2048 568 2"
  "4096 1138 2"
  "4096 2260 1"
)

names=()
for entry in "${cases[@]}"; do
  read -r queues slots slot_cycles <<< "$entry"
  name="queues=$queues,slots=$slots,slot_cycles=$slot_cycles"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  names+=("$name")
  for seed in $(seq 1 "$seeds"); do
    echo "$name,seed=$seed +test=intervals +queues=$queues +slots=$slots +slot_cycles=$slot_cycles +seed=$seed${late:+ $late}"
  done
done > "$out/runs/list"

if [ ${#names[@]} = 0 ]; then
  echo "intervals: no case named $only"
  exit 1
fi

# Runs, four at a time. Errors do not stop a run, so that it prints its figures.
export out
xargs -P 4 -L 1 sh -c \
  'timeout 900 "$out/obj/ccu_internal_tb" "$@" +errors=10000 +period_ns=1.17647 > "$out/runs/$0.log" 2>&1' \
  < "$out/runs/list"

# Results
# A case listed in signoff/pending under intervals/NAME is a known miss: it
# is still run and printed, and fails the script only once every seed passes.
field() {
  echo "$2" | grep -o "$1=[^ ]*" | cut -d= -f2
}

failed=0
for name in "${names[@]}"; do
  known=$(grep -c "^intervals/$name " signoff/pending)
  queues=$(field queues "${name//,/ }")
  slots=$(field slots "${name//,/ }")
  case_failed=0
  for seed in $(seq 1 "$seeds"); do
    log="$out/runs/$name,seed=$seed.log"
    line=$(grep -m 1 '^INFO interval figures:' "$log")
    verdict=pass
    why=""
    if [ -z "$line" ]; then
      verdict=FAIL
      why="no figures"
    elif [ "$(field wake_target_mismatches "$line")" != 0 ] || \
         { [ "$slots" -gt 1023 ] && [ "$(field wake_targets_judged "$line")" = 0 ]; }; then
      verdict=FAIL
      why="wake targets: $(field wake_target_mismatches "$line") of $(field wake_targets_judged "$line") judged differ from the parked record"
    elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      verdict=FAIL
      why="$(grep -c '^ERROR' "$log") errors"
    elif [ "$slots" -gt 1023 ] && [ "$(field wakes "$line")" -lt "$queues" ]; then
      verdict=FAIL
      why="fewer wakes than queues"
    elif awk -v rate="$(field requests_per_cycle "$line")" 'BEGIN { exit !(rate < 1.8) }'; then
      verdict=FAIL
      why="requests below 1.8 per cycle"
    fi
    [ "$verdict" = pass ] || case_failed=$((case_failed + 1))
    printf '%-4s  %s,seed=%s  returns %s  requests %s  wake after target %s slots (bound %s)  wake targets %s judged  release latency %s cycles (bound %s, %s judged)  %s\n' \
      "$verdict" "$name" "$seed" "$(field returns_per_cycle "$line")" "$(field requests_per_cycle "$line")" \
      "$(field wake_after_target_slots "$line")" "$(field wake_bound_slots "$line")" "$(field wake_targets_judged "$line")" \
      "$(field release_latency_cycles "$line")" "$(field release_bound_cycles "$line")" \
      "$(field releases_judged "$line")" "$why"
    [ "$verdict" = pass ] || grep -m 3 '^ERROR' "$log"
  done

  # Worst figures over the seeds
  cat "$out/runs/$name",seed=*.log | grep '^INFO interval figures:' | tr ' ' '\n' | awk -F= -v name="$name" '
    $1 == "returns_per_cycle"       { if (returns == "" || $2 < returns) returns = $2 }
    $1 == "requests_per_cycle"      { if (requests == "" || $2 < requests) requests = $2 }
    $1 == "wake_after_target_slots" { if ($2 != "none" && (wake == "" || $2 + 0 > wake)) wake = $2 + 0 }
    $1 == "release_latency_cycles"  { if (latency == "" || $2 + 0 > latency) latency = $2 + 0 }
    END { printf "worst %s  returns %s  requests %s  wake after target %s slots  release latency %s cycles\n",
                 name, returns, requests, wake == "" ? "none" : wake, latency }'

  if [ "$known" != 0 ] && [ "$case_failed" = 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  $name passes on every seed but is listed in signoff/pending"
  elif [ "$known" != 0 ]; then
    echo "miss  $name: $case_failed of $seeds seeds failed (listed in signoff/pending)"
  elif [ "$case_failed" != 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  $name: $case_failed of $seeds seeds failed"
  else
    echo "pass  $name: $seeds seeds"
  fi
done

echo "intervals: ${#names[@]} cases, $failed failed"
[ "$failed" = 0 ]
