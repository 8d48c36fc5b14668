#!/usr/bin/env python3
"""Sorts the hold paths written by scripts/hold_study.tcl by cause.

For each path under the margin: where it starts (a register or an input port), the clock arrival at the launching and
the capturing register, the data path's delay, and the clock gates on each side. Prints how many paths would meet the
margin with no clock skew, how many cross from one clock gate's branch to another's, the units they join, and the
gate pairs that take the most paths. Any path block it cannot read stops it with an error.
"""
import argparse
import collections
import re
import statistics
import sys

LINE = r'^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+'


def unit(name):
    name = name.replace('\\', '')
    match = re.match(r'(lanes\[\d\]\.u_lane\.\w+|u_\w+|\w+)', name)
    return match.group(1)


def parse(text, margin):
    blocks = text.split('Startpoint: ')[1:]
    if not blocks:
        raise SystemExit('hold study: no path in the report')
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r'Endpoint: (\S+)', block)
        slack = re.search(r'(-?[\d.]+)\s+slack \((VIOLATED|MET)\)', block)
        arrival = re.search(r'(-?[\d.]+)\s+data arrival time', block)
        if not (end and slack and arrival) or block.count('data arrival time') != 2:
            raise SystemExit(f'hold study: cannot read the path from {start}')
        end = end.group(1)
        launch_part, capture_part = block.split('data arrival time', 1)
        launch = re.search(LINE + re.escape(start) + r'/(CLK|clk)\s', launch_part, re.M)
        if launch:
            kind = 'register'
            launch = float(launch.group(1))
        else:
            external = re.search(r'^\s*-?[\d.]+\s+(-?[\d.]+)\s+.*input external delay', launch_part, re.M)
            if not external:
                raise SystemExit(f'hold study: no launch clock or input delay on the path from {start}')
            kind = 'port'
            launch = float(external.group(1))
        capture = re.search(LINE + re.escape(end) + r'/(CLK|clk)\s', capture_part, re.M)
        if not capture:
            raise SystemExit(f'hold study: no capture clock on the path to {end}')
        gates = [re.findall(r'(\S+)/GCLK', part) for part in (launch_part, capture_part)]
        paths.append(dict(start=start, end=end, kind=kind, slack=float(slack.group(1)), launch=launch,
                          capture=float(capture.group(1)), arrival=float(arrival.group(1)),
                          launch_gate=gates[0][-1] if gates[0] else '-',
                          capture_gate=gates[1][-1] if gates[1] else '-'))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--margin', type=float, default=10.0, help='hold margin of the repair, ps')
    args = parser.parse_args()
    paths = parse(open(args.report).read(), args.margin)
    registers = [p for p in paths if p['kind'] == 'register']
    ports = [p for p in paths if p['kind'] == 'port']
    print(f'paths under the {args.margin:g} ps margin: {len(paths)}, {len(registers)} from registers, '
          f'{len(ports)} from input ports; worst {min(p["slack"] for p in paths):.1f} ps')
    if registers:
        skew = [p['capture'] - p['launch'] for p in registers]
        delay = [p['arrival'] - p['launch'] for p in registers]
        print(f'register paths: capture clock later than launch by {statistics.mean(skew):.1f} ps on average '
              f'(median {statistics.median(skew):.1f}); data path {statistics.mean(delay):.1f} ps on average')
        met = sum(p['slack'] + p['capture'] - p['launch'] >= args.margin for p in registers)
        print(f'register paths that would meet the margin with no skew: {met}')
        crossing = sum(p['launch_gate'] != p['capture_gate'] for p in registers)
        print(f'register paths from one clock gate\'s branch to another\'s: {crossing} '
              f'(both ungated {sum(p["launch_gate"] == p["capture_gate"] == "-" for p in registers)}, '
              f'same gate {sum(p["launch_gate"] == p["capture_gate"] != "-" for p in registers)})')
        pairs = collections.defaultdict(list)
        for p in registers:
            pairs[(p['launch_gate'], p['capture_gate'])].append(p['capture'] - p['launch'])
        print('gate pairs with the most paths (paths, mean skew ps, launch gate -> capture gate):')
        for (launch, capture), skews in sorted(pairs.items(), key=lambda item: -len(item[1]))[:10]:
            print(f'  {len(skews):5d} {statistics.mean(skews):6.1f}  {launch} -> {capture}')
    if ports:
        late = [p['capture'] - p['launch'] for p in ports]
        print(f'port paths: capture clock later than the input delay\'s reference by {statistics.mean(late):.1f} ps '
              f'on average ({min(late):.1f} to {max(late):.1f})')
        buses = collections.Counter(re.sub(r'\[\d+\]', '[]', p['start']) for p in ports)
        print('  ' + ', '.join(f'{name} {count}' for name, count in buses.most_common(8)))
    print('units joined (paths, from -> to):')
    for (source, sink), count in collections.Counter((unit(p['start']), unit(p['end'])) for p in paths).most_common(10):
        print(f'  {count:5d}  {source} -> {sink}')


if __name__ == '__main__':
    sys.exit(main())
