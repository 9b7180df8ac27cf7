#!/usr/bin/env python3
"""Cell counts of a structural Verilog netlist, by module and by threshold voltage."""

import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def parse(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        end = text.find("endmodule", match.end())
        body = text[match.end():end]
        body = body[body.find(";") + 1:]
        cells = Counter()
        for instance in INSTANCE.finditer(body):
            kind = instance.group(1).lstrip("\\")
            if kind not in KEYWORDS:
                cells[kind] += 1
        modules[name] = cells
    return modules


def flatten(modules, name, memo):
    if name in memo:
        return memo[name]
    total = Counter()
    for kind, count in modules[name].items():
        if kind in modules:
            for leaf, leaf_count in flatten(modules, kind, memo).items():
                total[leaf] += count * leaf_count
        else:
            total[kind] += count
    memo[name] = total
    return total


def vt(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, default=None,
                        help="fail if SLVT cells exceed this share of the cells")
    args = parser.parse_args()

    modules = parse(args.netlist)
    memo = {}
    total = flatten(modules, args.top, memo)

    print(f"{'module':24} {'cells':>8} {'flops':>7}  (own cells, kept modules below not included)")
    for name in sorted(modules):
        own = modules[name]
        leaves = sum(c for k, c in own.items() if k not in modules)
        flops = sum(c for k, c in own.items() if re.match(r"(S?DF|ASYNC|DFFASR)", k))
        print(f"{name:24} {leaves:8d} {flops:7d}")

    cells = sum(total.values())
    macros = sum(c for k, c in total.items() if k.startswith("fakeram"))
    flops = sum(c for k, c in total.items() if re.match(r"(S?DF|DFFASR)", k))
    shares = Counter()
    for kind, count in total.items():
        shares[vt(kind)] += count
    print(f"\n{args.top}: {cells} cells ({macros} macros, {flops} flops)")
    print("threshold voltage: " + ", ".join(
        f"{name} {count} ({100.0 * count / cells:.1f}%)" for name, count in sorted(shares.items())))

    if args.max_slvt is not None and shares["SLVT"] > args.max_slvt * cells:
        print(f"SLVT share over {100 * args.max_slvt:.0f}%", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
