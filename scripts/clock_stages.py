#!/usr/bin/env python3
"""Compare clock tree stage delays timed on different parasitics.

Usage: clock_stages.py NAME=FILE NAME=FILE [NAME=FILE] [--top N]

Each FILE is written by scripts/clock_stages.tcl on the same netlist. The
first file is the reference against which the others are compared; the last
is normally the extracted one. Prints, in reStructuredText:
- the clk register arrivals per file (count, minimum, mean, maximum, spread),
- the N stages whose delay (driver input to latest load) differs most between
  the first and the last file, with the routed layers of the last file,
- the mean arrival per register group (the top-level instance and the
  clock gate or leaf net above the registers) in each file,
- the wire length of clock nets per layer in each file that has routes.
Exits non-zero on a file that cannot be parsed or on nets that differ.
"""
import sys
from collections import defaultdict


def read(path):
    nets, registers = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "net" and len(fields) == 11:
                clock, net, driver, master, loads = fields[1:6]
                start, latest, mean, box = map(float, fields[6:10])
                layers = {}
                names, _, values = fields[10].partition(":")
                if names:
                    for layer, value in zip(names.split(","), values.split(",")):
                        layers[layer] = float(value)
                nets[net] = dict(clock=clock, driver=driver, master=master, loads=int(loads),
                                 start=start, latest=latest, mean=mean, box=box, layers=layers)
            elif fields[0] in ("register", "macro") and len(fields) == 5:
                registers[fields[2]] = dict(kind=fields[0], clock=fields[1], net=fields[3],
                                            arrival=float(fields[4]))
            else:
                sys.exit(f"{path}:{number}: cannot parse: {line.rstrip()}")
    if not nets or not registers:
        sys.exit(f"{path}: no nets or no registers")
    return nets, registers


def group_of(pin, net):
    top = pin.split("/")[0]
    return top


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    top = 20
    files = []
    args = sys.argv[1:]
    while args:
        arg = args.pop(0)
        if arg == "--top":
            top = int(args.pop(0))
        elif "=" in arg:
            name, path = arg.split("=", 1)
            files.append((name, path))
        else:
            sys.exit(__doc__)
    if len(files) < 2:
        sys.exit(__doc__)
    data = [(name, *read(path)) for name, path in files]
    first, last = data[0], data[-1]
    common = set(first[1]) & set(last[1])
    if len(common) < 0.99 * len(first[1]):
        sys.exit(f"only {len(common)} of {len(first[1])} nets are common to {first[0]} and {last[0]}")

    print("clk register arrivals at SS, SRAM clock pins apart (ps)\n")
    rows = []
    for name, nets, registers in data:
        values = sorted(r["arrival"] for r in registers.values()
                        if r["clock"] == "clk" and r["kind"] == "register")
        rows.append([name, len(values), f"{values[0]:.1f}", f"{sum(values) / len(values):.1f}",
                     f"{values[-1]:.1f}", f"{values[-1] - values[0]:.1f}"])
    print(table(["parasitics", "registers", "min", "mean", "max", "spread"], rows))

    print(f"\nThe {top} clock stages that differ most, driver input to latest load (ps)\n")
    differences = []
    for net in common:
        a, b = first[1][net], last[1][net]
        stage = [d[1][net]["latest"] - d[1][net]["start"] for d in data if net in d[1]]
        differences.append((stage[-1] - stage[0], net, stage))
    differences.sort(reverse=True)
    rows = []
    for difference, net, stage in differences[:top]:
        info = last[1][net]
        layers = info["layers"]
        metal = {k: v for k, v in layers.items() if k != "via"}
        total = sum(metal.values())
        mix = " ".join(f"{k}:{100 * v / total:.0f}%" for k, v in sorted(metal.items()) if v >= 0.05 * total)
        rows.append([net, info["master"].split("_")[0], info["loads"]] + [f"{s:.1f}" for s in stage]
                    + [f"{difference:+.1f}", f"{info['box']:.0f}", f"{total:.0f}", int(layers.get("via", 0)), mix])
    print(table(["net", "driver", "loads"] + [d[0] for d in data]
                + ["difference", "box um", "wire um", "vias", "layers"], rows))

    print("\nMean clk register arrival per top-level instance (ps)\n")
    groups = defaultdict(lambda: defaultdict(list))
    for name, nets, registers in data:
        for pin, r in registers.items():
            if r["clock"] == "clk" and r["kind"] == "register":
                groups[group_of(pin, r["net"])][name].append(r["arrival"])
    rows = []
    for group in sorted(groups):
        values = [groups[group][d[0]] for d in data]
        means = [sum(v) / len(v) for v in values]
        spreads = [max(v) - min(v) for v in values]
        rows.append([group, len(values[0])] + [f"{m:.1f}" for m in means] + [f"{means[-1] - means[0]:+.1f}"]
                    + [f"{s:.1f}" for s in spreads])
    print(table(["instance", "registers"] + [d[0] for d in data] + ["difference"]
                + [f"spread {d[0]}" for d in data], rows))

    print("\nClock net wire per layer (um) and vias, all clock nets\n")
    rows = []
    for name, nets, registers in data:
        totals = defaultdict(float)
        for info in nets.values():
            for layer, value in info["layers"].items():
                totals[layer] += value
        if totals:
            rows.append([name] + [f"{totals.get(f'M{i}', 0):.0f}" for i in range(1, 8)] + [int(totals.get("via", 0))])
    print(table(["parasitics"] + [f"M{i}" for i in range(1, 8)] + ["vias"], rows))


if __name__ == "__main__":
    main()
