#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift testbench of a layout netlist
# ============================================================================
"""Write a testbench that shifts a pattern through every scan chain of a
netlist and fails on any chain whose output is not the pattern, delayed by
the chain's length and inverted once for each flop (the kit's scan flops
have only QN). A chain of the top runs through the same chain of every slice
that it lists, so the blocks' chain lengths are added to its own.

It also writes the cell models that the simulation reads: the kit's, copied
for each flavour, with a small delay on every flop output, since a zero-delay
netlist behind a clock tree shifts through two flops in one edge.
"""

import argparse
import os
import re
import sys

FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:QN|Q),)", re.MULTILINE)


def ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"scan_shift: {netlist} has no module header")
    found = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", text, re.MULTILINE):
        size = 1
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            found[name.strip()] = (direction, size)
    return header.group(1), found


def chain_lengths(report, block_report=None):
    lengths = []
    with open(report) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) block segments, (\d+) flops", line)
            if match:
                if int(match.group(2)):
                    sys.exit("scan_shift: chains through blocks are not simulated here")
                lengths.append(int(match.group(3)))
                continue

            # A top chain passes the same chain of each slice that it lists
            match = re.match(r"chain (\d+): (\d+) flops, slices (.*?), from ", line)
            if match:
                slices = [] if match.group(3) == "none" else match.group(3).split()
                if slices and block_report is None:
                    sys.exit(f"scan_shift: chain {match.group(1)} passes slices, but no block chain report was given")
                index = int(match.group(1))
                block = chain_lengths(block_report) if slices else []
                if slices and index >= len(block):
                    sys.exit(f"scan_shift: the blocks have no chain {index}")
                lengths.append(int(match.group(2)) + len(slices) * (block[index] if slices else 0))
    if not lengths:
        sys.exit(f"scan_shift: {report} lists no chain")
    return lengths


def write_models(cells, flavours, folder):
    written = []
    for path in cells:
        with open(path) as handle:
            text = handle.read()
        text, count = FLOP_OUTPUT.subn(r"\1#0.02 \2", text)
        base = os.path.basename(path)
        for flavour in flavours:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # Primitives are shared: only the first copy keeps them
            if flavour != flavours[0]:
                copy = re.sub(r"^primitive\b.*?^endprimitive\s*$", "", copy, flags=re.MULTILINE | re.DOTALL)
            target = os.path.join(folder, f"{flavour}_{base}")
            with open(target, "w") as handle:
                handle.write(copy)
            written.append(target)
    return written


def write_bench(top, found, lengths, folder, clocks, enable, scan_in, scan_out, holds):
    chains = len(lengths)
    for name in clocks + [enable, scan_in, scan_out] + list(holds):
        if name not in found:
            sys.exit(f"scan_shift: {top} has no port {name}")
    if found[scan_in][1] != chains or found[scan_out][1] != chains:
        sys.exit(f"scan_shift: {chains} chains but {scan_in}[{found[scan_in][1]}] and {scan_out}[{found[scan_out][1]}]")
    cycles = max(lengths) + 256
    connections = []
    for name, (direction, size) in sorted(found.items()):
        if name in clocks:
            connections.append(f".{name}(clk)")
        elif name in holds:
            connections.append(f".{name}({size}'d{holds[name]})")
        elif name == enable:
            connections.append(f".{name}(1'b1)")
        elif name == scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == scan_out:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    length_list = ", ".join(str(length) for length in reversed(lengths))
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] lfsr = 32'hace1_2468;
  int misses [CHAINS];
  int unknown [CHAINS];

  {top} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  initial begin
    foreach (misses[chain]) begin
      misses[chain] = 0;
      unknown[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive at the falling edge, capture at the rising one, read at the next falling one
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[chain] = lfsr[0];
      end
      sent[cycle] = scan_in;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          logic expected;
          expected = sent[cycle - LENGTH[chain] + 1][chain] ^ LENGTH[chain][0];
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknown[chain]++;
          else if (scan_out[chain] !== expected) misses[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] || unknown[chain])
        $error("chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown", chain, LENGTH[chain],
               misses[chain], CYCLES - LENGTH[chain] + 1, unknown[chain]);
      else
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain] + 1);
    end
    $finish;
  end
endmodule
"""
    target = os.path.join(folder, "scan_shift_tb.sv")
    with open(target, "w") as handle:
        handle.write(bench)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitcher's chain report")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="models of the project's own")
    parser.add_argument("--flavours", nargs="+", default=["R", "L"])
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE for inputs held other than at 0")
    parser.add_argument("--block-chains", help="the stitcher's chain report of the blocks that top chains pass")
    parser.add_argument("--blocks", nargs="*", default=[], help="layout netlists of those blocks")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    top, found = ports(args.netlist)
    lengths = chain_lengths(args.chains, args.block_chains)
    holds = dict(item.split("=") for item in args.hold)
    models = write_models(args.cells, args.flavours, args.out)
    bench = write_bench(top, found, lengths, args.out, args.clock, args.enable, args.scan_in, args.scan_out, holds)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in models + [os.path.abspath(model) for model in args.models] + \
                [os.path.abspath(block) for block in args.blocks] + [os.path.abspath(args.netlist), bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan_shift: {len(lengths)} chains of {lengths} flops, bench in {args.out}")


if __name__ == "__main__":
    main()
