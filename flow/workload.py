#!/usr/bin/env python3
# ============================================================================
# workload.py  Sustained workload of the top: file list and judgement
# ============================================================================
"""File list and judgement of one simulator run of the bench's sustained
workload at the top, which runs the traffic of every seed of a set in turn."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import write_models  # noqa: E402

SLICES   = 8
ACTIVITY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "workload_activity.sv")


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
def write_files(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    timescale = os.path.join(args.out, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write(f"`timescale {design['bench'].get('timescale', '1ns/1ps')}\n")

    cells = write_models(args.cells, args.flavours, args.out) if args.cells else []
    design_files = args.netlists if args.netlists else design["files"]
    if args.netlists:
        # The bench imports the RTL package for its sizes
        design_files = args.netlists + [path for path in design["files"] if path.endswith("_pkg.sv")]
    files = [timescale] + cells + args.models + design_files + design["bench"]["files"]
    if args.activity:
        files.append(ACTIVITY)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("workload: can't read " + " ".join(missing))
        return 2
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def read_log(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE)}
    window = re.search(r"window of (\d+) cycles: (\d+) reads, (\d+) writes, (\d+) unheld hits, (\d+) held reads",
                       text)
    histogram = {int(latency): int(count)
                 for latency, count in re.findall(r"hit latency (\d+) cycles: (\d+) reads", text)}
    slices = {}
    for match in re.finditer(r"slice (\d+): (\d+) reads, (\d+) writes, ([\d.]+) reads and ([\d.]+) writes "
                             r"per 1000 cycles, worst hit (\d+) cycles", text):
        slices[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4),
                                       match.group(5), int(match.group(6)))
    seeds = {}
    for match in re.finditer(r"seed (\d+): (\d+) reads, (\d+) writes, (\d+) unheld hits, (\d+) held reads; "
                             r"(\d+) reads and (\d+) writes per 1000 cycles, worst hit (\d+) cycles", text):
        seeds[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    lines = [line for line in text.splitlines() if line.strip()]
    passed = any(line == "BENCH PASS" for line in lines) and not any(line.startswith("BENCH FAIL") for line in lines)
    verdict = "pass" if passed else ("fail" if any(line.startswith(("BENCH FAIL", "ERROR")) for line in lines)
                                     else None)
    errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL", "%Error"))][:5]
    return figures, window, histogram, slices, seeds, verdict, errors


def seed_set(text):
    first, _, last = text.partition(":")
    return list(range(int(first), int(last or first) + 1))


def judge(args):
    unread = []
    misses = []
    figures, window, histogram, slices, seeds, verdict, errors = read_log(args.log)
    expected = seed_set(args.seeds)
    seconds = f"{time.time() - args.started:.1f} s" if args.started else "not measured"

    names = ["read_accepts_per_kcycle", "write_accepts_per_kcycle", "hit_latency_max"]
    for name in names:
        if name not in figures:
            unread.append(f"no FIGURE {name}")
    if not window:
        unread.append("no window line")
    if not histogram:
        unread.append("no hit-latency histogram")
    if sorted(slices) != list(range(SLICES)):
        unread.append(f"figures of slices {sorted(slices)}, not of all {SLICES}")
    if verdict is None:
        unread.append("no bench verdict")
    absent = [seed for seed in expected if seed not in seeds]
    if absent:
        unread.append(f"no figures of seeds {' '.join(str(seed) for seed in absent)}")
    strays = sorted(set(seeds) - set(expected))
    if strays:
        unread.append(f"figures of seeds {' '.join(str(seed) for seed in strays)}, outside {args.seeds}")

    # The figures must agree with each other
    if window and histogram and sum(histogram.values()) != int(window.group(4)):
        unread.append(f"histogram holds {sum(histogram.values())} hits, the window {window.group(4)}")
    if histogram and "hit_latency_max" in figures and max(histogram) != figures["hit_latency_max"]:
        unread.append(f"histogram's worst {max(histogram)} is not hit_latency_max {figures['hit_latency_max']}")
    if window and len(slices) == SLICES:
        if sum(row[0] for row in slices.values()) != int(window.group(2)):
            unread.append("the slices' reads do not add up to the window's")
        if sum(row[1] for row in slices.values()) != int(window.group(3)):
            unread.append("the slices' writes do not add up to the window's")

    # The set's figures are its worst seed's, and each seed's rates come from its own counts
    if seeds and not absent:
        worst = {"read_accepts_per_kcycle": min(row[4] for row in seeds.values()),
                 "write_accepts_per_kcycle": min(row[5] for row in seeds.values()),
                 "hit_latency_max": max(row[6] for row in seeds.values())}
        for name, value in worst.items():
            if name in figures and figures[name] != value:
                unread.append(f"FIGURE {name} {figures[name]} is not the worst seed's {value}")
    for seed, (reads, writes, _hits, _held, read_rate, write_rate, _worst) in sorted(seeds.items()):
        if reads * 1000 // args.window != read_rate or writes * 1000 // args.window != write_rate:
            unread.append(f"seed {seed}: {reads} reads and {writes} writes do not give its rates")
    if window and seeds and not absent:
        if int(window.group(1)) != args.window * len(seeds):
            unread.append(f"window of {window.group(1)} cycles, not {len(seeds)} of {args.window}")
        if sum(row[0] for row in seeds.values()) != int(window.group(2)):
            unread.append("the seeds' reads do not add up to the window's")
        if sum(row[1] for row in seeds.values()) != int(window.group(3)):
            unread.append("the seeds' writes do not add up to the window's")

    # Goals, of the set and of each seed
    if args.exit != 0:
        misses.append(f"the simulator exited with {args.exit}")
    if verdict == "fail":
        misses.append("the bench failed: " + (errors[0] if errors else "no reason printed"))
    if figures.get("read_accepts_per_kcycle", args.reads) < args.reads:
        misses.append(f"reads {figures['read_accepts_per_kcycle']} per 1000 cycles, below {args.reads}")
    if figures.get("write_accepts_per_kcycle", args.writes) < args.writes:
        misses.append(f"writes {figures['write_accepts_per_kcycle']} per 1000 cycles, below {args.writes}")
    if figures.get("hit_latency_max", 0) > args.hit_latency:
        misses.append(f"worst hit {figures['hit_latency_max']} cycles, above {args.hit_latency}")
    for seed, (_reads, _writes, _hits, held, read_rate, write_rate, worst_hit) in sorted(seeds.items()):
        if read_rate < args.reads:
            misses.append(f"seed {seed}: reads {read_rate} per 1000 cycles, below {args.reads}")
        if write_rate < args.writes:
            misses.append(f"seed {seed}: writes {write_rate} per 1000 cycles, below {args.writes}")
        if worst_hit > args.hit_latency:
            misses.append(f"seed {seed}: worst hit {worst_hit} cycles, above {args.hit_latency}")
        if held:
            misses.append(f"seed {seed}: {held} reads held in the window")

    # Record
    out = [f"# Written by flow/workload.py from {args.log}",
           f"run          {args.label}",
           f"commit       {args.commit}",
           f"run time     {seconds} of wall time, the simulator's build and run"]
    if window:
        out.append(f"window       {window.group(1)} cycles: {window.group(2)} reads, {window.group(3)} writes, "
                   f"{window.group(4)} unheld hits, {window.group(5)} held reads")
    for name, goal in zip(names, [f">= {args.reads}", f">= {args.writes}", f"<= {args.hit_latency}"]):
        out.append(f"{name:<25} {figures.get(name, 'unread')!s:>6}   goal {goal}")
    out.append("hit latency histogram (cycles: unheld hits)")
    for latency in sorted(histogram):
        out.append(f"  {latency:>4}: {histogram[latency]}")
    out.append(f"seed  reads  writes  reads/kcycle  writes/kcycle  worst hit   (set {args.seeds})")
    for seed, (reads, writes, _hits, _held, read_rate, write_rate, worst_hit) in sorted(seeds.items()):
        out.append(f"{seed:>4}  {reads:>5}  {writes:>6}  {read_rate:>12}  {write_rate:>13}  {worst_hit:>9}")
    out.append("slice  reads  writes  reads/kcycle  writes/kcycle  worst hit")
    for slice_index in sorted(slices):
        reads, writes, read_rate, write_rate, worst = slices[slice_index]
        out.append(f"{slice_index:>5}  {reads:>5}  {writes:>6}  {read_rate:>12}  {write_rate:>13}  {worst:>9}")
    for problem in unread:
        out.append(f"UNREAD  {problem}")
    for problem in misses:
        out.append(f"FAIL  {problem}")
    if misses:
        out.append(f"workload {args.label}: goals missed")
    elif unread:
        out.append(f"workload {args.label}: the figures could not be read; see {args.log}")
    else:
        out.append(f"workload {args.label}: every goal met")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[1:]))
    return 1 if misses else (2 if unread else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    files = steps.add_parser("files", help="write the run's file list")
    files.add_argument("--out", required=True, help="the run's folder")
    files.add_argument("--design", default="design.json")
    files.add_argument("--netlists", nargs="*", default=[], help="routed netlists; the RTL when none")
    files.add_argument("--cells", nargs="*", default=[], help="the kit's cell models, for netlists")
    files.add_argument("--flavours", nargs="+", default=["R", "L"])
    files.add_argument("--models", nargs="*", default=[], help="models of the macros and clock gate")
    files.add_argument("--activity", action="store_true", help="dump the design's activity in the window")

    record = steps.add_parser("judge", help="judge the run's log and write its record")
    record.add_argument("--log", required=True)
    record.add_argument("--out", required=True)
    record.add_argument("--label", required=True)
    record.add_argument("--commit", default="unknown")
    record.add_argument("--started", type=float, help="the run's start, in seconds since the epoch")
    record.add_argument("--exit", type=int, default=0, help="the simulator's exit status")
    record.add_argument("--reads", type=int, required=True, help="reads accepted per 1000 cycles, at least")
    record.add_argument("--writes", type=int, required=True, help="writes accepted per 1000 cycles, at least")
    record.add_argument("--hit-latency", type=int, required=True, help="worst unheld hit in cycles, at most")
    record.add_argument("--seeds", required=True, help="the set of seeds that the run must cover, FIRST:LAST")
    record.add_argument("--window", type=int, default=2400, help="cycles of each seed's window")

    args = parser.parse_args()
    if args.step == "files":
        return write_files(args)
    if not os.path.isfile(args.log):
        print(f"workload {args.label}: no log {args.log}")
        return 2
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
