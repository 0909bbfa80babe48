#!/bin/bash
# Model check run
# usage: run_model.sh SOURCE.m BUILD_DIR [EXPECT]
# EXPECT is "pass" (default) or a message the run must fail with.
set -u
source=$1
build=$2
expect=${3:-pass}
name=$(basename "$source" .m)
limit=300

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $name FAILED, $tool is not installed (apt-get install -y rumur)"
    exit 1
  fi
done
mkdir -p "$build"

# Generate and compile the verifier
echo "model: $name generating verifier"
if ! rumur --deadlock-detection stuck --threads 2 "$source" -o "$build/$name.c"; then
  echo "model: $name FAILED, rumur rejected the model"
  exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread; then
  echo "model: $name FAILED, verifier does not compile"
  exit 1
fi

# Run it under the time limit
echo "model: $name checking (limit ${limit} s)"
start=$(date +%s)
timeout $limit "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^\s*//')
if [ $status -eq 124 ]; then
  echo "model: $name FAILED, no result within ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name passed, $summary, ${seconds} s"
    exit 0
  fi
  echo "model: $name FAILED (exit $status), see $build/$name.log"
  grep -A2 'error trace for' "$build/$name.log" | tail -1
  exit 1
fi

# Planted bug: the run must fail with the expected message
if [ $status -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
  echo "model: $name failed as planted: $expect ($summary)"
  exit 0
fi
echo "model: $name FAILED, planted bug not found (exit $status), expected: $expect"
exit 1
