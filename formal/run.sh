#!/bin/sh
# Protocol model checks

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/formal}
limit=${LIMIT:-300}
threads=${THREADS:-2}
failed=0

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (install with: apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# run one model, with a fault number (0 for the design) and the error it must report
check() {
  model=$1
  fault=$2
  expect=$3
  if [ "$fault" = 0 ]; then
    name=$model
    source=$here/$model.m
    symmetry=heuristic
  else
    name=${model}_fault$fault
    source=$build/$name.m
    symmetry=off
    sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$here/$model.m" > "$source"
    if ! grep -q "^  FAULT: $fault;" "$source"; then
      echo "$name: FAIL, fault switch not found"
      failed=1
      return
    fi
  fi
  log=$build/$name.log
  echo "$name: generating and compiling"

  # generate and compile the verifier
  if ! rumur --threads "$threads" --deadlock-detection stuttering \
       --symmetry-reduction "$symmetry" --output "$build/$name.c" "$source" \
       > "$build/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur could not generate the verifier (see $build/$name.rumur.log)"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL, the verifier does not compile (see $build/$name.cc.log)"
    failed=1
    return
  fi

  # run it under the time limit
  echo "$name: checking (limit $limit s)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 \
             | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1 states, \2 rules fired/')
  [ -n "$explored" ] || explored="no state count"
  reason=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed -E 's/^[[:space:]]+//')

  if [ "$status" = 124 ]; then
    echo "$name: FAIL, timed out after $limit s ($log)"
    failed=1
  elif [ "$fault" = 0 ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
      echo "$name: PASS, $explored, $seconds s"
    else
      echo "$name: FAIL, ${reason:-exit status $status}, $explored, $seconds s ($log)"
      grep 'not hit' "$log"
      failed=1
    fi
  else
    if [ "$status" != 0 ] && [ "$reason" = "$expect" ]; then
      echo "$name: PASS, the fault is found: $reason ($explored, $seconds s)"
    else
      echo "$name: FAIL, expected \"$expect\", got \"${reason:-exit status $status}\" ($log)"
      failed=1
    fi
  fi
}

selection=${*:-models faults}
for part in $selection; do
  case $part in
    models)
      check messages 0 ""
      check bank_pipeline 0 ""
      ;;
    messages|bank_pipeline)
      check "$part" 0 ""
      ;;
    faults)
      check messages 1 'invariant "every pair is in exactly one place" failed'
      check messages 2 'invariant "credits and entries balance" failed'
      check messages 3 'credit count below zero'
      check messages 4 'tile request answered without a pair'
      check bank_pipeline 1 'invariant "every partial is added exactly once" failed'
      check bank_pipeline 2 'invariant "every partial is added exactly once" failed'
      ;;
    *)
      echo "FAIL: unknown check $part (models, messages, bank_pipeline, faults)"
      failed=1
      ;;
  esac
done

if [ "$failed" = 0 ]; then
  echo "formal: PASS"
else
  echo "formal: FAIL"
fi
exit $failed
