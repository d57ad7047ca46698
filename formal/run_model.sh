#!/usr/bin/env bash
# Run one Murphi model through rumur
set -u

model=$1
build=$2

# A mutant run passes only if the checker reports this error.
expect=${3:-}
threads=${THREADS:-4}
limit=${LIMIT:-300}
name=$(basename "$model" .m)

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $name: $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

# generate and compile the verifier
echo "rumur $name"
if ! rumur --threads "$threads" --counterexample-trace full \
    --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
  cat "$build/$name.rumur.log"
  echo "FAIL $name: rumur could not translate the model"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1; then
  cat "$build/$name.cc.log"
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

# check the model
echo "check $name (at most $limit s, $threads threads)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$name.log" | tail -n 1 | awk '{print $1}')
error=$(grep -v 'thread [0-9]*:' "$build/$name.log" | grep -A 2 'error trace for the error' | sed -n '3p' | sed 's/^[[:space:]]*//')
grep -E '^[[:space:]]*cover ' "$build/$name.log" | sed 's/^[[:space:]]*/  /'

# report the verdict
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within $limit s"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: ${states:-?} states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: ${error:-verifier exit status $status}"
  echo "  trace: $build/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -v 'thread [0-9]*:' "$build/$name.log" | grep -qF "$expect"; then
  echo "PASS $name: caught \"$expect\" after ${states:-?} states in $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got: ${error:-verifier exit status $status}"
exit 1
