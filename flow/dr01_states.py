#!/usr/bin/env python3
# ============================================================================
# dr01_states.py  Slice-0 entry state times from a DR-01 trace
# ============================================================================

import re
import sys
from collections import defaultdict

EVENT = re.compile(r"^DR01 (\d+) e(\d+) (.*)$")


def main():
    if len(sys.argv) != 2:
        print("usage: dr01_states.py LOG")
        return 2
    events = defaultdict(list)
    with open(sys.argv[1], errors="replace") as handle:
        for line in handle:
            match = EVENT.match(line.rstrip("\n"))
            if match:
                events[int(match.group(2))].append((int(match.group(1)), match.group(3)))
    if not events:
        print("dr01_states: no DR01 entry lines; run with +dr01_events")
        return 2

    # A line also changes with the pin and busy flags, so runs of one state are joined
    visits = defaultdict(list)
    lifetimes = []
    others = []
    for entry, changes in events.items():
        start = None
        current = None
        entered = 0
        walking = 0
        for cycle, text in changes:
            state = None if text in ("free", "reserved") else tuple(text.split()[:2])
            if state != current:
                if current is not None:
                    visits[current].append(cycle - entered)
                    if current[1] in ("WALK1W", "WALK2W"):
                        walking += cycle - entered
                current = state
                entered = cycle
            if state is None and start is not None:
                lifetimes.append(cycle - start)
                others.append(cycle - start - walking)
                start = None
            elif state is not None and start is None:
                start = cycle
                walking = 0

    print(f"{'kind':<5} {'state':<8} {'visits':>7} {'mean':>8} {'longest':>8} {'cycles':>9}")
    for (kind, state), times in sorted(visits.items()):
        print(f"{kind:<5} {state:<8} {len(times):>7} {sum(times) / len(times):>8.1f} {max(times):>8} {sum(times):>9}")
    if lifetimes:
        print(f"lifetimes: {len(lifetimes)} allocations, mean {sum(lifetimes) / len(lifetimes):.1f}, "
              f"longest {max(lifetimes)}, {sum(lifetimes)} entry-cycles; outside walk-word waits "
              f"mean {sum(others) / len(others):.1f}, longest {max(others)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
