#!/usr/bin/env python3
# ============================================================================
# reset_x.py  Four-state reset testbench of a level's outputs
# ============================================================================
"""Write a testbench that starts a level from X, holds its resets, releases
them and runs on with idle inputs, and fails if a control output is X or Z
at any falling core clock edge from the release on.

An output is a control output unless its name ends in one of the payload
suffixes. Payload outputs are reported but never fail, since they may be
unknown while their valid is low.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import write_models  # noqa: E402

PAYLOAD = ("_ptr", "_tag", "_rseq", "_seq", "_key", "_entry", "_base", "_wdata", "_addr", "_late",
           "_word", "_id", "_data", "_prdata", "_hit", "_dup", "_unmapped", "_write", "_level2")
TEST_PORTS = ("scan_out",)


def module_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    found = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?);(.*?)^\s*endmodule", text,
                      re.MULTILINE | re.DOTALL)
    if not found:
        return None
    header, body = found.group(1), found.group(2)
    imports = re.findall(r"import\s+(\w+)::\*", header)
    declared = []
    pattern = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?((?:\[[^\]]+\]\s*)*)"
                         r"([A-Za-z_]\w*(?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*)*)")
    # ANSI ports stand in the header, others in the body
    ansi = re.search(r"\(\s*(input|output|inout)\b", header)
    source = header if ansi else body
    for direction, width, names in pattern.findall(source):
        for name in names.split(","):
            declared.append((direction, width.strip(), name.strip()))
    return imports, declared


def control(name):
    return not name.endswith(PAYLOAD) and name not in TEST_PORTS


def write_bench(top, imports, declared, args):
    clocks = dict(item.split("=") for item in args.clock)
    resets = dict(item.split("=") for item in args.reset)
    names = {name for _, _, name in declared}
    for name in list(clocks) + list(resets):
        if name not in names:
            sys.exit(f"reset_x: {top} has no port {name}")
    core = args.clock[0].split("=")[0]

    lines = []
    checked = []
    reported = []
    for direction, width, name in declared:
        lines.append(f"  {'wire ' if direction == 'output' else 'logic'} {width + ' ' if width else ''}{name};")
        if direction == "output":
            (checked if control(name) else reported).append(name)
    if not checked:
        sys.exit(f"reset_x: {top} has no control output")

    drives = []
    for direction, _, name in declared:
        if direction != "input" or name in clocks:
            continue
        if name in resets:
            drives.append(f"    {name} = 1'b{0 if resets[name] == 'low' else 1};")
        else:
            drives.append(f"    {name} = '0;")
    releases = [f"    {name} = 1'b{1 if level == 'low' else 0};" for name, level in resets.items()]
    toggles = []
    for offset, (name, period) in enumerate(clocks.items()):
        half = float(period) / 2
        toggles.append(f"  initial begin\n    {name} = 1'b0;\n    #{0.1 * offset:.3f};\n"
                       f"    forever #{half:g} {name} = ~{name};\n  end")

    def tally(group, kind):
        rows = []
        for index, name in enumerate(group):
            rows.append(f"      if ($isunknown({name})) begin\n"
                        f"        {kind}_count[{index}]++;\n"
                        f"        if ({kind}_first[{index}] < 0) {kind}_first[{index}] = cycle;\n"
                        f"        {kind}_last[{index}] = cycle;\n"
                        f"      end")
        return "\n".join(rows)

    def verdicts(group, kind, failing):
        rows = []
        for index, name in enumerate(group):
            word = "FAIL" if failing else "NOTE"
            rows.append(f"    if ({kind}_count[{index}]) begin\n"
                        f"      $display(\"{word}  %-24s unknown in %0d of %0d cycles, first %0d, last %0d\", "
                        f"\"{name}\", {kind}_count[{index}], CYCLES, {kind}_first[{index}], {kind}_last[{index}]);\n"
                        + (f"      failures++;\n" if failing else "")
                        + f"    end else begin\n"
                        f"      $display(\"{'PASS' if failing else 'NOTE'}  %-24s known in every cycle\", \"{name}\");\n"
                        f"    end")
        return "\n".join(rows)

    def counters(group, kind):
        if not group:
            return ""
        size = len(group)
        return (f"  int {kind}_count [{size}] = '{{default: 0}};\n"
                f"  int {kind}_first [{size}] = '{{default: -1}};\n"
                f"  int {kind}_last  [{size}] = '{{default: -1}};\n")

    package = "".join(f"  import {name}::*;\n" for name in imports)
    bench = f"""`timescale 1ns/1ps
module reset_x_tb;
{package}  localparam int CYCLES = {args.cycles};

{chr(10).join(lines)}
{counters(checked, "control")}{counters(reported, "payload")}  int failures = 0;

  {top} dut (.*);

{chr(10).join(toggles)}

  initial begin
{chr(10).join(drives)}
    #{args.reset_ns:g};
{chr(10).join(releases)}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {core});
{tally(checked, "control")}
{tally(reported, "payload")}
    end
{verdicts(checked, "control", True)}
{verdicts(reported, "payload", False)}
    $display("reset x: %0d of {len(checked)} control outputs unknown in %0d cycles after reset", failures, CYCLES);
    if (failures)
      $error("control outputs unknown after reset");
    $finish;
  end
endmodule
"""
    target = os.path.join(args.out, "reset_x_tb.sv")
    with open(target, "w") as handle:
        handle.write(bench)
    return target, checked, reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files or a netlist")
    parser.add_argument("--models", nargs="*", default=[], help="models of the project's own")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models, for a netlist")
    parser.add_argument("--flavours", nargs="+", default=["R", "L"])
    parser.add_argument("--clock", nargs="+", default=["clk=1.25"], help="NAME=PERIOD_NS, the core clock first")
    parser.add_argument("--reset", nargs="+", default=["rst_n=low"], help="NAME=low or NAME=high")
    parser.add_argument("--reset-ns", type=float, default=40.3)
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    ports = None
    for path in args.sources:
        ports = module_ports(path, args.top)
        if ports:
            break
    if not ports or not ports[1]:
        sys.exit(f"reset_x: no module {args.top} with ports in {' '.join(args.sources)}")
    bench, checked, reported = write_bench(args.top, *ports, args)
    cells = write_models(args.cells, args.flavours, args.out) if args.cells else []
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in cells + args.models + args.sources + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"reset_x: {args.top}, {len(checked)} control outputs: {' '.join(checked)}")
    print(f"reset_x: {len(reported)} payload outputs: {' '.join(reported)}")


if __name__ == "__main__":
    main()
