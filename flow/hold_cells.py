"""Summary of a top's hold cells by path class and by the slack they fix."""
import argparse
import collections
import math
import sys

BINS = [(-math.inf, -40), (-40, -20), (-20, -10), (-10, 0), (0, 10), (10, math.inf)]


def bin_name(low, high):
    if low == -math.inf:
        return f"< {high}"
    if high == math.inf:
        return f">= {low}"
    return f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair (ps)")
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["cells", "area", "start_kind", "end_kind"]:
            sys.exit(f"hold cells: {args.table} has no header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"hold cells: line {number} of {args.table} has {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"hold cells: {args.table} lists no chain")

    classes = collections.defaultdict(lambda: [0, 0, 0.0, []])
    by_bin = collections.Counter()
    need = collections.Counter()
    need_area = collections.Counter()
    untimed = 0
    for row in rows:
        key = (row["start_kind"], row["end_kind"])
        entry = classes[key]
        entry[0] += 1
        entry[1] += int(row["cells"])
        entry[2] += float(row["area"])
        slack, chain = float(row["slack_ps"]), float(row["chain_ps"])
        if math.isnan(slack) or math.isnan(chain):
            untimed += int(row["cells"])
            continue
        without = slack - chain
        entry[3].append(without)
        slack_ss, chain_ss = float(row.get("slack_ss_ps", "nan")), float(row.get("chain_ss_ps", "nan"))
        if math.isnan(slack_ss) or math.isnan(chain_ss):
            need["no SS reading"] += int(row["cells"])
        else:
            without_ss = slack_ss - chain_ss
            fast, slow = without < args.margin, without_ss < args.margin
            key_need = "both" if fast and slow else "FF only" if fast else "SS only" if slow else "neither"
            need[key_need] += int(row["cells"])
            need_area[key_need] += float(row["area"])
        for low, high in BINS:
            if low <= without < high:
                by_bin[bin_name(low, high)] += int(row["cells"])

    total_cells = sum(entry[1] for entry in classes.values())
    total_area = sum(entry[2] for entry in classes.values())
    print(f"hold cells: {total_cells} cells in {len(rows)} chains, {total_area:.1f} um2")
    print(f"{'start':<16} {'end':<16} {'chains':>6} {'cells':>6} {'area um2':>9} {'median slack without ps':>24}")
    for key, (chains, cells, area, without) in sorted(classes.items(), key=lambda item: -item[1][1]):
        without = sorted(without)
        median = f"{without[len(without) // 2]:.1f}" if without else "untimed"
        print(f"{key[0]:<16} {key[1]:<16} {chains:>6} {cells:>6} {area:>9.1f} {median:>24}")
    print("hold cells by the FF hold slack of their path without them (ps):")
    for low, high in BINS:
        print(f"  {bin_name(low, high):>10}: {by_bin[bin_name(low, high)]}")
    if untimed:
        print(f"hold cells: {untimed} cells on chains with no timed hold path")
    print(f"hold cells by the corner whose hold misses the {args.margin:.0f} ps margin without them:")
    for key in ("both", "FF only", "SS only", "neither", "no SS reading"):
        print(f"  {key:>13}: {need[key]} cells, {need_area[key]:.1f} um2")


if __name__ == "__main__":
    main()
