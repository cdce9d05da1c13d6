#!/usr/bin/env python3
"""Coupling capacitance of one net to each neighbour in two SPEF files.

Reads the net's *D_NET section in each file (names through *NAME_MAP), sums its coupling capacitors by
neighbour net, and prints the total capacitance of the net in both files, then each neighbour's
coupling in both and the change, largest first. Exits non-zero if the net is missing from a file or
a capacitor line cannot be parsed.
"""
import argparse
import sys


def coupling(path, net_name):
    names = {}
    index = None
    total = None
    by_net = {}
    state = None
    with open(path) as handle:
        for line in handle:
            if state is None:
                if line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    if fields[1].replace("\\", "") == net_name:
                        index = fields[0]
                    continue
                if line.strip() == "":
                    continue
                state = "body"
            if state == "body":
                if index is None:
                    sys.exit(f"{path}: net {net_name} not in the name map")
                fields = line.split()
                if fields[:2] == ["*D_NET", index]:
                    total = float(fields[2])
                    state = "net"
                continue
            if state == "net":
                if line.startswith("*CAP"):
                    state = "cap"
                continue
            if state == "cap":
                if line.startswith("*RES") or line.startswith("*END"):
                    break
                fields = line.split()
                if not fields:
                    continue
                if len(fields) == 3:
                    continue  # a capacitor to ground
                if len(fields) != 4:
                    sys.exit(f"{path}: capacitor line not understood: {line.rstrip()}")
                nodes = [node.split(":")[0] for node in fields[1:3]]
                other = nodes[1] if nodes[0] == index else nodes[0]
                if other == index:
                    sys.exit(f"{path}: capacitor line without the net: {line.rstrip()}")
                name = names.get(other, other)
                by_net[name] = by_net.get(name, 0.0) + float(fields[3])
    if total is None:
        sys.exit(f"{path}: no *D_NET section for {net_name}")
    return total, by_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    base_total, base = coupling(args.base, args.net)
    new_total, new = coupling(args.changed, args.net)
    print(f"{args.net} total capacitance: base {base_total * 1000:.3f} fF, changed {new_total * 1000:.3f} fF "
          f"({(new_total - base_total) * 1000:+.3f} fF)")
    print(f"coupling: base {sum(base.values()) * 1000:.3f} fF to {len(base)} nets, changed "
          f"{sum(new.values()) * 1000:.3f} fF to {len(new)} nets")
    rows = []
    for name in set(base) | set(new):
        a, b = base.get(name), new.get(name)
        rows.append((abs((b or 0.0) - (a or 0.0)), name, a, b))
    rows.sort(reverse=True)
    print(f"{'neighbour':60s} {'base fF':>9s} {'changed fF':>10s} {'change fF':>10s}")
    for _, name, a, b in rows:
        if a == b:
            continue
        show = lambda value: "absent" if value is None else f"{value * 1000:.4f}"
        print(f"{name:60s} {show(a):>9s} {show(b):>10s} {((b or 0.0) - (a or 0.0)) * 1000:+10.4f}")


if __name__ == "__main__":
    main()
