#!/usr/bin/env python3
# ============================================================================
# extraction_compare.py  The router's extraction against sign-off's, on one
#                        routed top
# ============================================================================
# Reads two SPEF files of the same layout and prints the capacitance of the
# nets that both hold above a floor, split into grounded and coupling parts.
# With --ends, also compares the hold slack of each endpoint that sign-off's
# timing table lists as nearest to failing with the router's slack at the
# same endpoint (a file of endpoint, sign-off slack, router slack in ps).
# Any missing file or unread line stops it.
import argparse
import statistics
import sys


def load_spef(path):
    names, nets, net, section = {}, {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None and words[0].startswith('*') and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == '*D_NET':
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0, 0.0]
                section = 'net'
            elif words[0] == '*CAP':
                section = 'cap'
            elif words[0] in ('*RES', '*CONN'):
                section = 'net'
            elif words[0] == '*END':
                section = 'done'
            elif section == 'cap':
                if len(words) == 3:
                    nets[net][1] += float(words[2])
                elif len(words) == 4:
                    nets[net][2] += float(words[3])
                else:
                    sys.exit(f'extraction_compare: {path}:{number}: unread capacitance line')
    if not nets:
        sys.exit(f'extraction_compare: {path} holds no net')
    return nets


def pick(timing_dir, count, out):
    # The hold slack of each endpoint in sign-off's timing table, at its worst
    # corner of the func mode, the count nearest to failing
    worst = {}
    for corner in ('FF', 'SS', 'TT'):
        path = f'{timing_dir}/{corner}/sta.tsv'
        with open(path) as handle:
            for line in handle:
                if not line.startswith('slack\tmin\t'):
                    continue
                words = line.rstrip('\n').split('\t')
                if len(words) < 6:
                    sys.exit(f'extraction_compare: {path}: unread slack line')
                slack, end = float(words[4]) * 1000.0, words[5]
                if end not in worst or slack < worst[end]:
                    worst[end] = slack
    if not worst:
        sys.exit(f'extraction_compare: {timing_dir} holds no hold slack')
    with open(out, 'w') as handle:
        for end, slack in sorted(worst.items(), key=lambda item: item[1])[:count]:
            handle.write(f'{end}\t{slack:.2f}\n')
    print(f'extraction_compare: {min(count, len(worst))} endpoints written to {out}')


def main():
    if len(sys.argv) > 1 and sys.argv[1] == 'pick':
        parser = argparse.ArgumentParser()
        parser.add_argument('mode')
        parser.add_argument('--timing', required=True, help="sign-off's timing folder of the func mode")
        parser.add_argument('--count', type=int, default=400)
        parser.add_argument('--out', required=True)
        args = parser.parse_args()
        pick(args.timing, args.count, args.out)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--router', required=True, help="the router's SPEF")
    parser.add_argument('--signoff', required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument('--floor-pf', type=float, default=0.002)
    parser.add_argument('--ends', help='endpoint, sign-off slack and router slack in ps, a line each')
    parser.add_argument('--below-ps', type=float, default=6.0)
    args = parser.parse_args()

    router, signoff = load_spef(args.router), load_spef(args.signoff)
    common = [n for n in router if n in signoff and router[n][0] > args.floor_pf]
    if not common:
        sys.exit('extraction_compare: the files share no net above the floor')
    print(f'nets above {args.floor_pf * 1000:.1f} fF in both: {len(common)}')
    for index, part in enumerate(('total', 'grounded', 'coupling')):
        a = sum(router[n][index] for n in common)
        b = sum(signoff[n][index] for n in common)
        print(f'{part:9s} router {a:8.2f} pF  sign-off {b:8.2f} pF  sign-off/router {b / a:.3f}')
    ratios = [signoff[n][0] / router[n][0] for n in common]
    print(f'per net, sign-off/router total: median {statistics.median(ratios):.3f}')

    if args.ends:
        rows = []
        with open(args.ends) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split('\t')
                if len(words) != 3:
                    sys.exit(f'extraction_compare: {args.ends}:{number}: unread line')
                rows.append((words[0], float(words[1]), float(words[2])))
        if not rows:
            sys.exit(f'extraction_compare: {args.ends} lists no endpoint')
        gaps = [r - s for _, s, r in rows]
        print(f'hold at {len(rows)} endpoints nearest to failing in sign-off, router minus sign-off: '
              f'median {statistics.median(gaps):+.2f} ps, from {min(gaps):+.2f} to {max(gaps):+.2f} ps')
        near = [(r - s, e, s, r) for e, s, r in rows if s < args.below_ps]
        print(f'endpoints under {args.below_ps:.1f} ps in sign-off: {len(near)}')
        for gap, end, s, r in sorted(near, reverse=True):
            print(f'  {gap:+6.2f} ps  sign-off {s:6.2f}  router {r:6.2f}  {end}')


if __name__ == '__main__':
    main()
