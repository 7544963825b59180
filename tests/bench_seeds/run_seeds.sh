#!/usr/bin/env bash
set -u -o pipefail

# ONE RUN
# The seed is also the Verilator seed, with random reset, as in the sign-off command's
# gate-level runs. A run passes when it exits 0, its last line before Verilator's closing
# report is BENCH PASS, and no line reports a failure.
if [ "$1" = "--one" ]; then
  bench=$2 logs=$3 limit=$4 test=$5 seed=$6 period=$7
  name="test=$test,seed=$seed,period_ns=$period"
  log="$logs/$name.log"
  start=$(date +%s.%N)
  status=0
  timeout "$limit" "$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +test="$test" +seed="$seed" \
    +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  elif [ "$status" -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  else
    verdict="FAIL (exit $status, last line: $last)"
  fi
  printf '%s %.1f s %s\n' "$name" "$seconds" "$verdict" > "$logs/$name.verdict"
  exit 0
fi

bench=$1 logs=$2 jobs=$3 limit=$4 seeds=$5 tests=$6 periods=$7
[ -x "$bench" ] || { echo "BENCH SEEDS FAIL (no bench $bench)"; exit 1; }
mkdir -p "$logs"
rm -f "$logs"/*.verdict

# RUNS
for seed in $seeds; do
  for test in $tests; do
    for period in $periods; do
      echo "$test $seed $period"
    done
  done
done > "$logs/runs.txt"
xargs -r -P "$jobs" -L 1 bash "$0" --one "$bench" "$logs" "$limit" < "$logs/runs.txt"

# VERDICT
failed=0
count=0
while read -r test seed period; do
  count=$((count + 1))
  verdict="$logs/test=$test,seed=$seed,period_ns=$period.verdict"
  if [ -f "$verdict" ]; then
    line=$(cat "$verdict")
  else
    line="test=$test,seed=$seed,period_ns=$period FAIL (no verdict)"
  fi
  echo "BENCH SEEDS $line"
  case "$line" in
    *" PASS") ;;
    *) failed=$((failed + 1)) ;;
  esac
done < "$logs/runs.txt"
if [ "$count" -eq 0 ]; then
  echo "BENCH SEEDS FAIL (no run listed)"
  exit 1
fi
if [ "$failed" -gt 0 ]; then
  echo "BENCH SEEDS FAIL ($failed of $count runs, logs in $logs)"
  exit 1
fi
echo "BENCH SEEDS PASS ($count runs)"
