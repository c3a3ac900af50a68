#!/bin/sh
# Generate, compile and run one Murphi model: run_model.sh MODEL NAME BUILD EXPECT [SED]
# EXPECT is "pass", or the property that must fail (alternatives separated by |).
set -u
model=$1
name=$2
build=$3
expect=$4
edit=${5:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

command -v rumur >/dev/null 2>&1 || { echo "$name: FAIL rumur not found (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null 2>&1 || { echo "$name: FAIL no C compiler"; exit 1; }
mkdir -p "$build"

# variants are edited copies, and an edit that matches nothing is an error
source=$model
if [ -n "$edit" ]; then
  source=$build/$name.m
  sed -e "$edit" "$model" > "$source"
  if cmp -s "$model" "$source"; then
    echo "$name: FAIL edit did not change the model"
    exit 1
  fi
fi

rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace diff \
  --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || { echo "$name: FAIL rumur could not generate the verifier (see $build/$name.rumur.log)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "$name: FAIL compile"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log" | tail -n 1)
failure=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
[ -n "$failure" ] || failure=$(grep -m 1 -E 'property .* violated|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL time limit of $limit s reached"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL no state count in $build/$name.log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL $failure ($states, $seconds s, trace in $build/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$failure" | grep -qE "$expect"; then
  echo "$name: PASS fails as expected on \"$expect\" ($states, $seconds s)"
  exit 0
fi
echo "$name: FAIL expected \"$expect\" to fail, got: ${failure:-no error} (exit $status)"
exit 1
