#!/bin/sh
# ============================================================================
# eqcheck_run.sh  Prove a layout netlist equal to the RTL with eqcheck
# ============================================================================
set -e
top="$1"; netlist="$2"; stages="$3"; work="$4"
shift 4

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=$(KIT_DIR="${KIT_DIR:?}" tclsh <<'TCL'
source $::env(FLOW_DIR)/kit.tcl
puts [join [concat [kit_cell_libs ss] $kit_macro_libs] "\n"]
TCL
)

# A level with blocks: their modules are boxes of the reference, and their
# Liberty views join the libraries
libs="$libs ${EQUIV_LIBS:-}"
boxes=$(for box in ${EQUIV_BOXES:-}; do printf -- '--blackbox %s ' "$box"; done)

# The reference loses the scan outputs, which the layout rewires
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done)
# Exit 1 stays the proof's own "not equal": a failed step before it gives 4
gatesyn ref --top "$top" $lib_args $boxes --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; exit 4; }

# The netlist likewise, on a copy
python3 - "$netlist" "$work/in/net.v" <<'PY' || exit 4
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
names = [name.strip() for name in header.group(1).split(",")] if header else []
ports = names.count("scan_out")
if ports == 1:
    names.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
text, decls = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if ports != 1 or decls != 1:
    sys.exit("eqcheck_run: the netlist has no scan_out port to take off")
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

# EQUIV_RTL_X=any: an x of the RTL (a read past the end of an array) may
# take any value in the netlist, as the simulator's x does. Otherwise the
# netlist must agree whatever the x holds.
golden_x=free
if [ "${EQUIV_RTL_X:-}" = any ]; then
    golden_x=dont_care
    echo "eqcheck_run: an x of the RTL lets any value pass; the reference's x:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" | head -5
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first -eq 1 ] || printf ", "
        printf "'%s'" "$(realpath "$lib")"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo ${EQUIV_CLOCKS:-clk} | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    # Several clocks: their crossings are left to the crossing check
    [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -eq 1 ] || echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQCHECK_WALL:-1800}"
    echo "threads: ${THREADS:-8}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep 'Verdict' eqcheck.log || tail -5 eqcheck.log
if [ "${status:-0}" -eq 1 ]; then
    sed -n 's/.*Found difference for PO: \([^ ]*\).*/eqcheck_run: differs at \1/p' eqcheck.log | head -5
fi
exit ${status:-0}
