#!/bin/sh
# Murphi model run
#
# usage: run_model.sh SOURCE NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass for the design and fail for a variant that must give a counterexample.

set -u
source_model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

# set the constants of this configuration
cp "models/$source_model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$build/$name.m"; then
    echo "model $name: no constant $constant in $source_model.m"
    exit 2
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# generate and compile the verifier
echo "model $name: generating ($*)"
rumur --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$build/$name.m" || exit 2
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || exit 2

# run it
echo "model $name: checking"
start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
echo "model $name: $states (${seconds} s wall)"

if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  result=pass
else
  result=fail
  grep -A2 "error trace for" "$build/$name.log" | tail -1 | sed "s/^[[:space:]]*/model $name: /"
fi

if [ "$result" = "$expect" ]; then
  echo "model $name: $result as expected"
  exit 0
fi
echo "model $name: $result, expected $expect (see $build/$name.log)"
exit 1
