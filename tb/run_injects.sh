#!/bin/bash
# Runs the built bench once per injected fault and fails unless every such run fails
set -u
bench=${1:?usage: tb/run_injects.sh BENCH_BINARY [LIST] [JOBS]}
list=${2:-tb/inject_runs.txt}
jobs=${3:-4}
period=0.909

run_one() {
  local bench=$1 name=$2 test=$3 seed=$4 output verdict
  output=$(timeout 120 "$bench" +test=$test +seed=$seed +inject=$name +period_ns=$period 2>&1)
  if ! grep -qx "INJECT $name" <<< "$output"; then
    verdict="NOT-REACHED"
  elif [ "$(grep -v '^- ' <<< "$output" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
    verdict="PASSED"
  else
    verdict="FAILED"
  fi
  printf '%-28s %-12s %s %s\n' "$name" "$test" "$verdict" "$(grep -m1 -o 'Error.*' <<< "$output" | cut -c1-140)"
}
export -f run_one
export period

# A run with a fault is only telling when the same run without it passes
status=0
for test in $(grep -v '^#' "$list" | awk '{print $2 "," $3}' | sort -u); do
  output=$(timeout 120 "$bench" +test=${test%,*} +seed=${test#*,} +period_ns=$period 2>&1)
  if [ "$(grep -v '^- ' <<< "$output" | grep -v '^\s*$' | tail -1)" != "BENCH PASS" ]; then
    echo "base run ${test%,*} seed ${test#*,} does not pass, so its injected faults prove nothing"
    status=1
  fi
done

results=$(grep -v '^#' "$list" | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2" "$3"' "$bench")
echo "$results" | sort
failed=$(grep -c " FAILED" <<< "$results")
total=$(grep -vc '^#' "$list")
echo "$failed of $total injected faults made their run fail"
[ "$failed" -eq "$total" ] && [ "$status" -eq 0 ]
