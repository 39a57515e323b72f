#!/usr/bin/env bash
# ============================================================================
# run_models.sh  Model-check the slice protocol models with rumur
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
seeded=0
if [ "${1:-}" = "--seeded" ]; then
  seeded=1
  shift
fi
out=${1:-${MODEL_BUILD:-$here/../build/model}}
threads=${MODEL_THREADS:-2}
budget=${MODEL_BUDGET:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Runs: model, run name, deadlock mode, constants
# ----------------------------------------------------------------------------
runs=(
  "dtc_messages traffic    stuck      WRITES=3 READS=2 FLUSHES=0 INVALIDATES=0 CHECK_LIVENESS=false"
  "dtc_messages liveness   stuck      WRITES=3 READS=1 FLUSHES=0 INVALIDATES=0 CHECK_LIVENESS=true"
  "dtc_messages flush      stuck      WRITES=3 READS=1 FLUSHES=1 INVALIDATES=0 CHECK_LIVENESS=false"
  "dtc_messages invalidate stuck      WRITES=2 READS=2 FLUSHES=0 INVALIDATES=1 CHECK_LIVENESS=false"
  "dtc_pipeline cycle      stuttering WRITES=2 READS=2 FLUSHES=1 CHECK_LIVENESS=true"
)

# Each added rule is cleared in the run that first showed its counterexample.
# REPLAY_BLOCKS_OWN_LINE is not reached at the pipeline model's size.
seeds=(
  "dtc_messages traffic    OLDER_READ_FIRST"
  "dtc_messages traffic    PIN_BY_KEY"
  "dtc_messages traffic    REPLAY_BLOCKS_OWN_LINE"
  "dtc_messages flush      TABLE_WRITES_IN_ORDER"
  "dtc_messages invalidate INSERTS_BEFORE_CLEAR"
  "dtc_pipeline cycle      OLDER_READ_FIRST"
  "dtc_pipeline cycle      PIN_BY_KEY"
  "dtc_pipeline cycle      FLUSH_IN_MACRO_STAGE"
  "dtc_pipeline cycle      SAME_CYCLE_RELEASE"
  "dtc_pipeline cycle      FLUSH_TAKES_LOCK"
)

# ----------------------------------------------------------------------------
# One run: set constants, generate, compile, check
# ----------------------------------------------------------------------------
# check NAME MODEL MODE SECONDS CONSTANTS...; leaves the log in $out/NAME.log
check() {
  local name=$1 model=$2 mode=$3 seconds=$4
  shift 4
  local src="$out/$name.m"

  cp "$here/$model.m" "$src"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    sed -i -E "s/^(  $key:[ ]*)[^;]*;/\\1$value;/" "$src"
    if ! grep -Eq "^  $key:[ ]*$value;" "$src"; then
      echo "run_models: $model has no constant $key" >&2
      return 2
    fi
  done

  rumur --threads "$threads" --deadlock-detection "$mode" --output "$out/$name.c" "$src" \
    > "$out/$name.rumur.log" 2>&1 || { echo "run_models: rumur failed on $name" >&2; return 2; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.cc.log" 2>&1 || { echo "run_models: cc failed on $name" >&2; return 2; }

  local status=0
  timeout "$seconds" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "run_models: $name timed out after $seconds s" >&2
    return 3
  fi
  return "$status"
}

# states, rules and seconds from the verifier's summary line
summary() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$1" | tail -1 \
    | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\./\1 \2 \3/'
}

# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------
fail=0
if [ "$seeded" -eq 0 ]; then
  declare -A start
  printf '%-14s %-11s %-8s %12s %12s %8s\n' model run result states rules seconds
  for run in "${runs[@]}"; do
    read -r model name mode constants <<< "$run"
    : "${start[$model]:=$(date +%s)}"
    left=$(( budget - ($(date +%s) - start[$model]) ))
    if [ "$left" -le 0 ]; then
      echo "run_models: $model used its $budget s before run $name" >&2
      fail=1
      continue
    fi

    status=0
    # shellcheck disable=SC2086
    check "${model}_$name" "$model" "$mode" "$left" $constants || status=$?
    log="$out/${model}_$name.log"
    result=pass
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
      result=FAIL
      fail=1
    fi
    read -r states rules seconds <<< "$(summary "$log" 2>/dev/null || true)"
    if [ -z "${states:-}" ]; then
      result=FAIL
      fail=1
    fi
    printf '%-14s %-11s %-8s %12s %12s %8s\n' "$model" "$name" "$result" \
      "${states:--}" "${rules:--}" "${seconds:--}"
    if [ "$result" = FAIL ]; then
      grep -A2 'error trace for the error' "$log" | sed 's/^/  /' || true
    fi
  done
  exit "$fail"
fi

# ----------------------------------------------------------------------------
# Seeded runs: every added rule must be needed
# ----------------------------------------------------------------------------
printf '%-14s %-11s %-24s %-8s %s\n' model run cleared result error
for seed in "${seeds[@]}"; do
  read -r model name rule <<< "$seed"
  mode=
  constants=
  for run in "${runs[@]}"; do
    read -r run_model run_name run_mode run_constants <<< "$run"
    if [ "$run_model" = "$model" ] && [ "$run_name" = "$name" ]; then
      mode=$run_mode
      constants=$run_constants
    fi
  done

  status=0
  # shellcheck disable=SC2086
  check "${model}_${name}_no_$rule" "$model" "$mode" "$budget" $constants \
    CHECK_LIVENESS=false "$rule=false" || status=$?
  log="$out/${model}_${name}_no_$rule.log"
  error=$(grep -A2 'error trace for the error' "$log" 2>/dev/null | sed -n 3p | sed 's/^[[:space:]]*//')
  result=caught
  if [ "$status" -ne 1 ] || [ -z "$error" ]; then
    result=MISSED
    fail=1
  fi
  printf '%-14s %-11s %-24s %-8s %s\n' "$model" "$name" "$rule" "$result" "$error"
done
exit "$fail"
