#!/usr/bin/env bash
# ============================================================================
# run.sh  Proofs of the unobservable mutant survivors
# ============================================================================
# usage: run.sh OUT_DIR, from the project's root
set -u

case_dir=tests/cases/survivor_proofs
out=${1:?usage: run.sh OUT_DIR}
rm -rf "$out" && mkdir -p "$out"
status=0

# Each copy must differ from its RTL file in the banner, the module name and the one mutated
# line, so a stale copy fails here instead of proving something else
check_copy() {
  local copy=$1 rtl=$2 changed
  changed=$(diff <(sed '2d; s/^module lp_mutant$/module dtc_lp_pipe/' "$case_dir/$copy") <(sed '2d' "$rtl") \
            | grep -c '^[<>]')
  if [ "$changed" -ne 2 ]; then
    echo "FAIL  $copy differs from $rtl in $((changed / 2)) lines, not one"
    status=1
  fi
}

check_copy queue_gate_mutant.sv rtl/dtc_gated_fifo.sv
check_copy queue_gate_bad.sv    rtl/dtc_gated_fifo.sv
check_copy lp_enable_mutant.sv  rtl/dtc_lp_pipe.sv
check_copy lp_enable_bad.sv     rtl/dtc_lp_pipe.sv

# All four proofs side by side, 20 minutes at most each
for job in queue_gate:mutant queue_gate:bad lp_enable:mutant lp_enable:bad; do
  proof=${job%:*}
  task=${job#*:}
  timeout 1200 sby -f -d "$out/${proof}_$task" "$case_dir/$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1 &
done
wait

# A mutated copy must be proved equal, a bad copy must give a counterexample
for job in queue_gate:mutant:PASS queue_gate:bad:FAIL lp_enable:mutant:PASS lp_enable:bad:FAIL; do
  IFS=: read -r proof task expected <<< "$job"
  log=$out/${proof}_$task.log
  verdict=$(grep -o 'DONE ([A-Z]*' "$log" | tail -1 | cut -c7-)
  if [ "$verdict" = "$expected" ]; then
    echo "PASS  $proof $task: $verdict, as it must"
  else
    echo "FAIL  $proof $task: ${verdict:-no verdict}, expected $expected (see $log)"
    status=1
  fi
  grep -h 'failed assertion' "$log" | sed 's/^.*summary: */      /' | head -1
done

[ $status -eq 0 ] && echo "survivor proofs: every proof gave its expected verdict"
exit $status
