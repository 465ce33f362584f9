#!/usr/bin/env python3
# Detailed-route violation map

import argparse
import collections
import re
import sys

BBOX = re.compile(r'^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$')


def read_report(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith('violation type:'):
                kind = line.split(':', 1)[1].strip()
            elif line.lstrip().startswith('bbox'):
                match = BBOX.match(line)
                if not match or kind is None:
                    sys.exit(f'drc_map: {path}:{number}: cannot read "{line.rstrip()}"')
                markers.append((kind, float(match.group(1)), float(match.group(2)), match.group(5)))
                kind = None
            elif line.lstrip().startswith(('srcs:', 'comment:')) or not line.strip():
                continue
            else:
                sys.exit(f'drc_map: {path}:{number}: cannot read "{line.rstrip()}"')
    return markers


def print_grid(markers, size, columns, rows):
    counts = collections.Counter((int(x // size), int(y // size)) for _, x, y, _ in markers)
    for j in range(rows - 1, -1, -1):
        print(f'{j * size:5.0f} ' + ' '.join(f'{counts[(i, j)] or ".":>5}' for i in range(columns)))
    print('      ' + ' '.join(f'{i * size:5.0f}' for i in range(columns)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--bin', type=float, default=10.0)
    parser.add_argument('--layers', nargs='*', default=[])
    args = parser.parse_args()

    # Read every marker, and fail on anything else
    markers = read_report(args.report)
    print(f'drc_map: {len(markers)} violations in {args.report}')
    if not markers:
        return

    # Count by type and layer
    for (kind, layer), count in collections.Counter((m[0], m[3]) for m in markers).most_common(12):
        print(f'{count:7d}  {kind} on {layer}')

    # Draw the map, all layers and then the ones asked for
    columns = int(max(m[1] for m in markers) // args.bin) + 1
    rows = int(max(m[2] for m in markers) // args.bin) + 1
    print(f'violations per {args.bin:g} um bin, all layers (x east, y north, lower left corner)')
    print_grid(markers, args.bin, columns, rows)
    for layer in args.layers:
        print(f'violations per {args.bin:g} um bin on {layer}')
        print_grid([m for m in markers if m[3] == layer], args.bin, columns, rows)


if __name__ == '__main__':
    main()
