#!/bin/bash
# Run one Murphi model

set -u

mode=$1
name=$2
model=$3
build=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-2}
mkdir -p "$build"

# Set the run's constants in a copy of the model
source="$build/$name.m"
cp "$here/$model.m" "$source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  if ! grep -q "^  $key: $value;" "$source"; then
    echo "$name: FAIL, $model.m has no constant $key"
    exit 2
  fi
done

# Generate and compile the verifier
echo "$name: generating the verifier from $model.m${*:+ with $*}"
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$source" || exit 2
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

# Explore the state space
echo "$name: checking on $threads threads, log in $build/$name.log"
start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 'State Space Explored' "$build/$name.log" | grep -o '[0-9]* states' | head -1)
error=$(sed -n '/error trace for the error/,$p' "$build/$name.log" | sed -n '2,4p' | grep -v '^\s*$' | head -1 | sed -e 's/^\s*//' -e 's/^Assertion failed: [^ ]*: //')

# Keep the rules of a trace as a short summary
if [ -n "$error" ]; then
  sed -n '/error trace for the error/,/End of the error trace/p' "$build/$name.log" \
    | grep -E '^(Startstate|Rule)' > "$build/$name.trace"
  steps=$(grep -c '^Rule' "$build/$name.trace")
fi

if [ "$mode" = check ]; then
  if [ $status -eq 0 ]; then
    echo "$name: PASS, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL after $seconds s: ${error:-verifier exit status $status}"
  exit 1
fi

if [ $status -ne 0 ] && [ -n "$error" ]; then
  echo "$name: counterexample as expected, $steps steps in $seconds s: $error"
  exit 0
fi
echo "$name: FAIL, no counterexample ($states in $seconds s, exit status $status)"
exit 1
