#!/bin/sh
# Run one Murphi model

set -u

# expect is "pass", or a pattern of the failure that a planted error must give
name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# apply the variant's settings
cp "$source" "$build/$name.m"
for expression in "$@"; do
  sed -i -e "$expression" "$build/$name.m"
done
if [ $# -gt 0 ] && cmp -s "$source" "$build/$name.m"; then
  echo "$name: FAIL (settings changed nothing)"
  exit 1
fi

# generate and compile the checker
echo "$name: generating"
rumur --threads "$threads" --deadlock-detection off --colour off \
  --pack-state off --set-capacity 1073741824 \
  --output "$build/$name.c" "$build/$name.m" || { echo "$name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL (cc)"; exit 1; }

# run under the five-minute limit
echo "$name: checking"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL (over ${limit} s)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states, ${seconds} s"
    exit 0
  fi
  grep -m 1 -i 'failed\|error' "$build/$name.log"
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi

# a planted error must give its counterexample
if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
  echo "$name: counterexample as expected ($expect), ${seconds} s"
  exit 0
fi
grep -m 1 -i 'failed\|error' "$build/$name.log"
echo "$name: FAIL, expected a counterexample: $expect"
exit 1
