#!/usr/bin/env bash
# ============================================================================
# dr01_stall.sh  DR-01 phase of test=writeback per miss-status count
# ============================================================================
# Usage: flow/dr01_stall.sh OUT "8 10 12 14 16 20" [PLUSARGS...]
# Without plusargs a run is the committed bench's, 5,000-cycle bound included.
set -u
log_name=writeback${TAG:+_$TAG}
out=$(realpath -m "${1:?output folder}")
values=${2:-"8 10 12 14 16 20"}
shift 2 2>/dev/null || shift $#
plusargs=("$@")
src=$(git rev-parse --show-toplevel)
case_dir=$src/tests/cases/dr01_stall
jobs=${JOBS:-4}

# The diagnosis patch fits the bench of the commit that the run record measured,
# before the phase became a task with a bound that follows the entry count
source=${DR01_SOURCE:-336573a}
mkdir -p "$out"

# Copy, patch and build
build_one() {
    local n=$1 dir=$out/entries_$n
    rm -rf "$dir"; mkdir -p "$dir"
    git -C "$src" archive "$source" | tar -x -C "$dir" || return 1
    sed -i -E "s/(localparam int MSHR_ENTRIES = )[0-9]+;/\1$n;/" "$dir/rtl/dtc_pkg.sv"
    grep -q "localparam int MSHR_ENTRIES = $n;" "$dir/rtl/dtc_pkg.sv" || { echo "entries $n: parameter not set"; return 1; }
    ( cd "$dir" && patch -s -p1 < "$case_dir/diagnosis.patch" ) || { echo "entries $n: patch failed"; return 1; }
    cp "$case_dir/dr01_trace.sv" "$dir/tb/"
    python3 - "$dir" > "$dir/files.f" <<'EOF'
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
files = ["model/fakeram7_128x64.sv", "model/ICGx1_ASAP7_75t_R.sv"] + design["files"] + design["bench"]["files"]
print("\n".join(f"{root}/{name}" for name in files + ["tb/dr01_trace.sv"]))
EOF
    ( cd "$dir" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --x-initial unique --x-assign unique --top-module dtc_tb -j "$jobs" \
        -Itb -Irtl -Imodel --Mdir obj -o bench -f files.f > build.log 2>&1 ) \
        || { echo "entries $n: build failed, see $dir/build.log"; return 1; }
}

for n in $values; do
    if [ -z "${RUN_ONLY:-}" ]; then build_one "$n" || exit 2; fi
done

# Runs, one thread each, at most JOBS at a time
run_one() {
    local n=$1 dir=$out/entries_$n started
    started=$(date +%s%N)
    ( cd "$dir" && ./obj/bench +verilator+seed+1 +test=writeback "${plusargs[@]}" +period_ns=1.25 > $log_name.log 2>&1 )
    echo $(( ($(date +%s%N) - started) / 1000000 )) > "$dir/$log_name.ms"
}
for n in $values; do
    run_one "$n" &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
done
wait

# Table
{
    echo "# DR-01 phase of test=writeback, written by flow/dr01_stall.sh on $(git -C "$src" rev-parse --short "$source")"
    echo "# plusargs: ${plusargs[*]:-none}"
    printf '%-8s %-10s %-10s %-10s %-10s %-10s %-9s %s\n' entries cycles level1 level2 walk_wr busy_cyc seconds verdict
    for n in $values; do
        log=$out/entries_$n/$log_name.log
        phase=$(grep -oE '^DR01 phase: .*, ([0-9]+) cycles$' "$log" | grep -oE '[0-9]+ cycles$' | cut -d' ' -f1)
        totals=$(grep -E '^DR01 phase totals' "$log")
        l1=$(grep -oE '[0-9]+ level-1 reads' <<<"$totals" | cut -d' ' -f1)
        l2=$(grep -oE '[0-9]+ level-2 reads' <<<"$totals" | cut -d' ' -f1)
        wr=$(grep -oE '[0-9]+ writes;' <<<"$totals" | cut -d' ' -f1)
        busy=$(grep -oE '[0-9]+ entry-cycles' <<<"$totals" | cut -d' ' -f1)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1 | cut -c1-60)
        printf '%-8s %-10s %-10s %-10s %-10s %-10s %-9s %s\n' "$n" "${phase:-none}" "${l1:--}" "${l2:--}" "${wr:--}" \
            "${busy:--}" "$(awk '{printf "%.1f", $1 / 1000}' "$out/entries_$n/$log_name.ms")" "${verdict:-no verdict}"
    done
} > "$out/$log_name.txt"
cat "$out/$log_name.txt"
grep -q "no verdict" "$out/$log_name.txt" && { echo "dr01_stall: a run gave no verdict"; exit 2; }
exit 0
