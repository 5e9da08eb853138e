#!/bin/sh
# Check one Murphi model with rumur
# usage: run_model.sh BUILD_DIR NAME MODEL [expect-fail] [CONSTANT=VALUE ...]
set -u
build=$1
name=$2
model=$3
shift 3
expect=pass
if [ "${1:-}" = expect-fail ]; then
  expect=fail
  shift
fi
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# Replace the requested constants in a copy of the model
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$build/$name.m"; then
    echo "model: $name: constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "model: $name: $model $*"
rumur --quiet --threads "$threads" --pack-state off --colour off \
  "$build/$name.m" --output "$build/$name.c" || exit 1
gcc -O2 -mcx16 -std=c11 "$build/$name.c" -o "$build/$name" -lpthread || exit 1

# Run it under the time limit
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
reason=$(grep -A2 "error trace for" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
  echo "model: $name: FAIL, not finished within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model: $name: PASS, $summary (${seconds} s wall)"
    exit 0
  fi
  echo "model: $name: FAIL, exit $status, ${reason:-no error trace}, see $build/$name.log"
  exit 1
fi
if [ "$status" = 1 ] && [ -n "$reason" ]; then
  echo "model: $name: failed as expected, $reason, $summary"
  exit 0
fi
echo "model: $name: FAIL, broken rule not caught (exit $status)"
exit 1
