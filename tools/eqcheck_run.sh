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

# The reference loses the scan outputs, which the RTL ties low
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done)
gatesyn ref --top "$top" $lib_args --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" > "$work/ref.log" 2>&1

# The netlist likewise, on a copy
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*\n?\s*scan_out\s*\)\s*;", ");", text, count=1)
text, decls = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if ports != 1 or decls != 1:
    sys.exit("eqcheck_run: the netlist has no scan_out port to take off")
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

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
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQCHECK_WALL:-1800}"
    echo "threads: ${THREADS:-8}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep 'Verdict' eqcheck.log || tail -5 eqcheck.log
exit ${status:-0}
