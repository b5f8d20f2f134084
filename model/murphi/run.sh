#!/bin/sh
# Slot protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/murphi"
limit=300
failed=0

mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Check one model in one revision
check() {
  model=$1
  revision=$2
  name="${model}_$(echo "$revision" | tr 'AB' 'ab')"
  source="$build/$name.m"

  if [ "$revision" = B0 ]; then
    sed 's/^  B0 : false;/  B0 : true;/' "$here/$model.m" > "$source"
  else
    sed 's/^  B0 : true;/  B0 : false;/' "$here/$model.m" > "$source"
  fi

  echo "$model $revision: generating"
  if ! rumur --threads 2 --deadlock-detection stuck --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
    echo "FAIL: $model $revision: rumur failed, see $build/$name.gen.log"
    failed=1
    return
  fi

  echo "$model $revision: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL: $model $revision: compile failed, see $build/$name.cc.log"
    failed=1
    return
  fi

  echo "$model $revision: checking"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS: $model $revision: $states in ${seconds} s"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL: $model $revision: stopped after $limit s"
    failed=1
  else
    echo "FAIL: $model $revision: exit $status, see $build/$name.log"
    grep -A2 'error trace for' "$build/$name.log" | tail -1
    failed=1
  fi
}

for model in slot_messages match_pipeline; do
  if [ ! -f "$here/$model.m" ]; then
    echo "FAIL: $model.m not found"
    failed=1
    continue
  fi
  for revision in A0 B0; do
    check "$model" "$revision"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "model checks FAILED"
  exit 1
fi
echo "model checks passed"
