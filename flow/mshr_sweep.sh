#!/usr/bin/env bash
# ============================================================================
# mshr_sweep.sh  The miss-status entry count set by measurement
# ============================================================================
# For each MSHR_ENTRIES value, a copy of the committed sources with that
# value as the only change runs the whole testbench of the top through the
# sign-off command (every directed case and the sustained workload) and
# synthesizes the slice. The table goes to OUT/mshr_sweep.txt.
#
# Usage: flow/mshr_sweep.sh OUT "8 10 12 14 16"
set -u
out=$(realpath -m "${1:?output folder}")
values=${2:-"8 10 12 14 16"}
src=$(git rev-parse --show-toplevel)
commit=$(git -C "$src" rev-parse --short HEAD)
mkdir -p "$out"

run_one() {
    local n=$1 dir=$out/entries_$n
    rm -rf "$dir"; mkdir -p "$dir"
    git -C "$src" archive HEAD | tar -x -C "$dir" || return 1
    sed -i -E "s/(localparam int MSHR_ENTRIES = )[0-9]+;/\1$n;/" "$dir/rtl/dtc_pkg.sv"
    grep -q "localparam int MSHR_ENTRIES = $n;" "$dir/rtl/dtc_pkg.sv" || { echo "entries $n: parameter not set"; return 1; }
    ( cd "$dir" && mkdir -p build && \
      signoff run signoff/dtc_top.toml --only lock,design,bench --out build/bench > bench.log 2>&1; \
      echo $? > bench.rc ) &
    ( cd "$dir" && make --no-print-directory slice-synth BUILD=build THREADS=2 > synth.log 2>&1; echo $? > synth.rc ) &
    wait
}

[ -n "${TABLE_ONLY:-}" ] || { for n in $values; do run_one "$n" & done; wait; }

# Table
{
    echo "# MSHR_ENTRIES sweep on commit $commit, written by flow/mshr_sweep.sh"
    printf '%-8s %-12s %-11s %-11s %-12s %s\n' entries slice_cells reads/kcyc writes/kcyc hit_max_cyc failing_tests
    for n in $values; do
        dir=$out/entries_$n
        cells=$(grep -oE 'FLOW-040\] [0-9]+ cells' "$dir/build/dtc_slice/logs/1_synth.log" 2>/dev/null | grep -oE '[0-9]+ cells' | cut -d' ' -f1)
        [ "$(cat "$dir/synth.rc" 2>/dev/null)" = 0 ] || cells="synth-failed"
        figures=$(grep -E '^figures:' "$dir/bench.log" 2>/dev/null)
        reads=$(grep -oE 'read_accepts_per_kcycle=[0-9]+' <<<"$figures" | cut -d= -f2)
        writes=$(grep -oE 'write_accepts_per_kcycle=[0-9]+' <<<"$figures" | cut -d= -f2)
        latency=$(grep -oE 'hit_latency_max=[0-9]+' <<<"$figures" | cut -d= -f2)
        fails=$(grep -oE 'fail run/test=[a-z]+' "$dir/bench.log" 2>/dev/null | sed 's|fail run/test=||' | tr '\n' ' ')
        grep -qE '^(PASS|FAIL) +bench' "$dir/bench.log" 2>/dev/null || fails="bench-not-run"
        printf '%-8s %-12s %-11s %-11s %-12s %s\n' "$n" "${cells:-unread}" "${reads:-unread}" "${writes:-unread}" "${latency:-unread}" "${fails:-none}"
    done
} > "$out/mshr_sweep.txt"
cat "$out/mshr_sweep.txt"
grep -q unread "$out/mshr_sweep.txt" && { echo "mshr_sweep: a figure could not be read"; exit 1; }
exit 0
