#!/usr/bin/env bash
# usage: check.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression for the error the run must stop on.
# MODEL_STEP=build only generates and compiles the verifier, MODEL_STEP=run only runs a
# verifier built before, and without MODEL_STEP the script does both.
set -euo pipefail

model=$1
run=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
step=${MODEL_STEP:-all}
mkdir -p "$out"

# constants of this run
if [ "$step" != run ]; then
  source_file=$out/$run.m
  cp "$model" "$source_file"
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: .*;" "$source_file"; then
      echo "$run: no constant $name in $model" >&2
      exit 1
    fi
    sed -i "s/^  $name: .*;/  $name: $value;/" "$source_file"
  done

  # Packed states save memory that these sizes do not need, and cost about 15% of the run time.
  rm -f "$out/$run"
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off --output "$out/$run.c" "$source_file"
  cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread
fi
if [ "$step" = build ]; then
  exit 0
fi
if [ ! -x "$out/$run" ]; then
  echo "$run: FAIL, no verifier $out/$run" >&2
  exit 1
fi

# The verifier exits 1 on an error, and timeout exits 124.
status=0
timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1 || status=$?

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$run.log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, stopped after ${limit}s" >&2
  exit 1
fi
if [ -z "$summary" ]; then
  echo "$run: FAIL, no state count in $out/$run.log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$run.log"; then
    echo "$run: FAIL, see $out/$run.log" >&2
    exit 1
  fi
  echo "$run: pass, $summary" | tee -a "$out/summary.txt"
else
  if [ "$status" -ne 1 ] || ! grep -qE "$expect" "$out/$run.log"; then
    echo "$run: FAIL, expected the error \"$expect\", see $out/$run.log" >&2
    exit 1
  fi
  echo "$run: stops as expected on \"$expect\", $summary" | tee -a "$out/summary.txt"
fi
