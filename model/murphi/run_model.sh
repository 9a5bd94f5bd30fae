#!/bin/bash
# Run one Murphi model

set -u
if [ $# -lt 2 ]; then
  echo "usage: run_model.sh MODEL.m BUILD_DIR [EXPECTED_ERROR]"
  exit 1
fi
model=$1
build=$2
expected=${3:-}
name=$(basename "$model" .m)
limit=300

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model $name: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

# generate and compile the verifier
echo "model $name: generating the verifier"
if ! rumur --threads 1 --output "$build/$name.c" "$model"; then
  echo "model $name: FAIL, rumur rejected the model"
  exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "model $name: FAIL, the verifier did not compile"
  exit 1
fi

# run it within the time limit
echo "model $name: checking"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$build/$name.log" | tail -1)
steps=$(grep -c '^Rule .* fired\.$' "$build/$name.log")

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, no result within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model $name: FAIL, no state count in $build/$name.log (exit status $status)"
  exit 1
fi

# judge a model that must pass
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$build/$name.log"; then
    echo "model $name: PASS, $states states in $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, see $build/$name.log"
  grep -m1 -A2 'error trace for the error\|liveness property' "$build/$name.log"
  exit 1
fi

# judge a broken variant, which must fail with the expected message
if [ "$status" -ne 0 ] && [ "$status" -lt 124 ] && grep -qF -- "$expected" "$build/$name.log"; then
  echo "model $name: fails as expected ($expected) after $steps steps, $states states in $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected \"$expected\", exit status $status, see $build/$name.log"
exit 1
