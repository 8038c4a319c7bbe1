"""Rank a sign-off power table by unit, by cell kind and by clock tree."""

import argparse
import collections
import re


def tree_buffer(name):
    # Tree buffers are named after the clock net they drive, which may hold
    # a hierarchy, so the name is tried whole and by its last part.
    return any(part.startswith(("clkbuf", "delaybuf", "clkload")) for part in (name, name.split("/")[-1]))


def kind_of(name, cell):
    leaf = name.split("/")[-1]
    if cell.startswith(("FILLER", "TAP", "DECAP")):
        return None
    if cell.startswith("fakeram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare cell"
    if cell.startswith("ICG"):
        return "clock gate"
    if tree_buffer(name):
        return "clock tree buffer"
    if re.match(r"(eco_)?hold_?\d", leaf):
        return "hold buffer"
    if re.match(r"(DFF|SDF)", cell):
        return "register"
    if leaf.startswith(("input", "output", "wire", "load_slew", "place", "rebuffer", "split", "clone")):
        return "repair buffer"
    return "logic"


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    # Tree buffers carry the name of the clock net they drive.
    match = re.match(r"(?:clkbuf|delaybuf)_(?:leaf_)?[\d_]*(?:_?f_)?(u_\w+)", name)
    if match:
        return match.group(1)
    return name.split("/")[0] if "/" in name else "top"


def tree_of(name):
    match = re.match(r"(?:clkbuf|delaybuf|clkload)_?(?:leaf_|regs_|far_|port_|macro_|result_)?[\d_]*(?:_?f_)?(.*)", name)
    if not match:
        return None
    return re.sub(r"\[\d+\]", "[N]", match.group(1))


def table(title, rows, total, count):
    print(title)
    print(f"  {'':40s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for key, (cells, power) in sorted(rows.items(), key=lambda item: -item[1][1])[:count]:
        print(f"  {key:40s} {cells:7d} {power * 1e3:8.3f} {100 * power / total:5.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    trees = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as file:
        next(file)
        for line in file:
            name, cell, _, _, _, power = line.rstrip("\n").split("\t")
            kind = kind_of(name, cell)
            if kind is None:
                continue
            power = float(power)
            total += power
            for rows, key in ((kinds, kind), (units, unit_of(name))):
                rows[key][0] += 1
                rows[key][1] += power
            if kind == "clock tree buffer":
                tree = tree_of(name) or tree_of(name.split("/")[-1]) or name
                trees[tree][0] += 1
                trees[tree][1] += power
                masters[cell][0] += 1
                masters[cell][1] += power

    print(f"Power of {args.instances}, ranked by scripts/power_rank.py")
    print(f"total {total * 1e3:.3f} mW without fill, decap and tap cells\n")
    table("by cell kind", kinds, total, args.rows)
    table("by unit", units, total, args.rows)
    table("clock tree buffers by the clock they drive", trees, total, args.rows)
    table("clock tree buffers by cell", masters, total, args.rows)


if __name__ == "__main__":
    main()
