#!/usr/bin/env python3
"""Router markers of one or more detailed-route reports, by region and layer.

Usage: marker_map.py NAME=REPORT [NAME=REPORT ...]

Each REPORT is a marker report of the detailed router (violation type, srcs,
bbox lines). The regions are those of the floorplan: the strips within 10 um
of the SRAM columns' sides (beside the lanes and in the middle channel), the
pin channel south of the columns (y 31 to 41 um), the rest of the core.
Prints, in reStructuredText, the markers per region and per layer for each
report. Exits non-zero on a line it cannot read or a report without markers.
"""
import re
import sys
from collections import Counter

# SRAM columns of the floorplan (um): x ranges, and their common y range
COLUMNS = [(71.71, 105.17), (120.20, 153.66)]
COLUMN_Y = (41.23, 125.28)
STRIP = 10.0
CHANNEL_Y = (31.0, 41.23)

BBOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def region(x, y):
    for low, high in COLUMNS:
        if low <= x <= high and COLUMN_Y[0] <= y <= COLUMN_Y[1]:
            return "over an SRAM"
        if COLUMN_Y[0] <= y <= COLUMN_Y[1] and (low - STRIP <= x < low or high < x <= high + STRIP):
            return "strips beside the SRAMs"
    if CHANNEL_Y[0] <= y < CHANNEL_Y[1] and COLUMNS[0][0] - STRIP <= x <= COLUMNS[-1][1] + STRIP:
        return "pin channel"
    return "rest of the core"


def read(path):
    regions, layers, kinds = Counter(), Counter(), Counter()
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:") or not line.strip():
                continue
            else:
                match = BBOX.match(line)
                if not match or kind is None:
                    sys.exit(f"{path}:{number}: cannot read: {line.rstrip()}")
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                regions[region((x0 + x1) / 2, (y0 + y1) / 2)] += 1
                layers[match.group(5)] += 1
                kinds[kind] += 1
    if not regions:
        sys.exit(f"{path}: no markers")
    return regions, layers, kinds


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2 or any("=" not in arg for arg in sys.argv[1:]):
        sys.exit(__doc__)
    data = [(name, *read(path)) for name, path in (arg.split("=", 1) for arg in sys.argv[1:])]
    names = ["pin channel", "strips beside the SRAMs", "over an SRAM", "rest of the core"]
    rows = [[name] + [f"{d[1][name]:,}" for d in data] for name in names]
    rows.append(["total"] + [f"{sum(d[1].values()):,}" for d in data])
    print(table(["region"] + [d[0] for d in data], rows))
    print()
    layers = sorted(set().union(*(d[2] for d in data)))
    print(table(["layer"] + [d[0] for d in data], [[layer] + [f"{d[2][layer]:,}" for d in data] for layer in layers]))
    print()
    kinds = sorted(set().union(*(d[3] for d in data)), key=lambda k: -sum(d[3][k] for d in data))
    print(table(["type"] + [d[0] for d in data], [[kind] + [f"{d[3][kind]:,}" for d in data] for kind in kinds[:8]]))


if __name__ == "__main__":
    main()
