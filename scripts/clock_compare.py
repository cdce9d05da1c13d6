#!/usr/bin/env python3
"""Line up the clock arrivals of one domain in two final databases.

Reads two files written by scripts/clock_arrivals.tcl (a base and a changed layout) and prints the
latest sink of each, the spread of the per-sink change, the sinks that moved most, and every stage of
the clock tree whose driver arrival, wire capacitance or pin capacitance differs between the two. A
sink or stage that is in only one file is counted and named. Exits non-zero on a file that it cannot
parse in full.
"""
import argparse
import statistics
import sys


def read(path):
    sinks = {}
    stages = {}
    paths = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if fields[0] == "sink" and len(fields) == 3:
                sinks[fields[1]] = float(fields[2])
            elif fields[0] == "path" and len(fields) == 2:
                current = fields[1]
                paths[current] = []
            elif fields[0] == "drive" and len(fields) == 12 and current:
                driver, cell, arrival, net = fields[1], fields[2], float(fields[3]), fields[5]
                stage = (cell, arrival, net, int(fields[7]), float(fields[9]), float(fields[11]))
                stages[driver] = stage
                paths[current].append(driver)
            elif fields[0] == "port" and len(fields) == 10 and current:
                paths[current].append("port:" + fields[1])
            else:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks, stages, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    base_sinks, base_stages, base_paths = read(args.base)
    new_sinks, new_stages, new_paths = read(args.changed)

    for label, sinks in (("base", base_sinks), ("changed", new_sinks)):
        name = max(sinks, key=sinks.get)
        print(f"{label}: {len(sinks)} sinks, latest {name} at {sinks[name]:.2f} ps")

    common = sorted(set(base_sinks) & set(new_sinks))
    only_base = sorted(set(base_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(base_sinks))
    print(f"sinks in both {len(common)}, only in base {len(only_base)}, only in changed {len(only_new)}")
    for name in only_base[: args.top]:
        print(f"  only in base: {name} {base_sinks[name]:.2f}")
    for name in only_new[: args.top]:
        print(f"  only in changed: {name} {new_sinks[name]:.2f}")

    deltas = {name: new_sinks[name] - base_sinks[name] for name in common}
    values = list(deltas.values())
    print(f"per-sink change ps: min {min(values):+.2f} mean {statistics.mean(values):+.3f} "
          f"max {max(values):+.2f}, unchanged (|d| < 0.01) {sum(abs(v) < 0.01 for v in values)}")
    print(f"sinks that moved most (of {len(common)}):")
    for name in sorted(deltas, key=lambda n: -abs(deltas[n]))[: args.top]:
        print(f"  {name} {base_sinks[name]:.2f} -> {new_sinks[name]:.2f} ({deltas[name]:+.2f})")

    print("tree stages that differ (driver: cell, arrival ps, net, pins, wire fF, pin fF):")
    changed = []
    for driver in sorted(set(base_stages) | set(new_stages)):
        a, b = base_stages.get(driver), new_stages.get(driver)
        if a is None or b is None:
            changed.append((float("inf"), driver, a, b))
            continue
        if a[0] != b[0] or a[3] != b[3] or abs(a[1] - b[1]) >= 0.05 or abs(a[4] - b[4]) >= 0.0005 \
                or abs(a[5] - b[5]) >= 0.0005:
            changed.append((abs(b[1] - a[1]), driver, a, b))
    changed.sort(key=lambda row: -row[0])
    print(f"  {len(changed)} of {len(set(base_stages) | set(new_stages))} stages differ")
    for _, driver, a, b in changed[: args.top * 2]:
        print(f"  {driver}\n    base    {a}\n    changed {b}")

    latest = max(new_sinks, key=new_sinks.get)
    print(f"path of the changed layout's latest sink {latest}:")
    for driver in new_paths.get(latest, []):
        if driver.startswith("port:"):
            print(f"  {driver}")
            continue
        print(f"  {driver}\n    base    {base_stages.get(driver)}\n    changed {new_stages.get(driver)}")


if __name__ == "__main__":
    main()
