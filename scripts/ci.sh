#!/bin/bash
# Runs the landing checks in order and prints one line a check, then the totals.
# Each check runs to the end even when an earlier one failed, so the log shows all misses.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# The function group (bench and mutants, about 20 minutes) runs beside the layout
mkdir -p build/ci
( signoff run signoff/nqe.toml --only lock,design,bench,mutants --out build/ci/function > build/ci/function.log 2>&1
  echo $? > build/ci/function.status ) &
function_job=$!
function_start=$SECONDS

check xcheck make xcheck
check unit-tests make unit-tests unit-tests-faults
check layout make finish
check route python3 scripts/route_check.py build/pnr/13_finish.rpt
check margins make margins
check check-floorplan make check-floorplan
check early make early
check equivalence make equiv-final FINAL_DB=build/pnr/final.odb
check scan-shift make scan-shift SCAN_DB=build/pnr/final.odb

wait $function_job
echo "=== function: signoff run signoff/nqe.toml --only lock,design,bench,mutants (beside the layout)"
cat build/ci/function.log
if [ "$(cat build/ci/function.status 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "--- function passed in $((SECONDS - function_start)) s"
else
    failed=$((failed + 1))
    failures="$failures function"
    echo "--- function FAILED in $((SECONDS - function_start)) s"
fi

echo
if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
