#!/usr/bin/env python3
"""The partition's port budgets by interface, from the top's timing at SS and FF."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Interfaces of the partition's functional constraints, in their order
GROUPS = [("fill and replay inputs", r"^(fill|replay)_"), ("status outputs", r"^stat_"),
          ("array edge outputs", r"^edge_"), ("test inputs", r"^(test_mode|scan_en|scan_in\[([0-9]|1[01])\])$"),
          ("test outputs", r"^scan_out\[([0-9]|1[01])\]$"), ("resets", r"^(rst_n|ring_rst_n)$")]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return None


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    worst = {}
    for corner, path, columns in (("SS", arguments.slow, ("input_max", "output_max")),
                                  ("FF", arguments.fast, ("input_min", "output_min"))):
        rows = read(path)
        if not rows:
            print(f"budgets: FAIL, no pins in {path}")
            return 1
        for row in rows:
            group = group_of(row["pin"])
            if group is None:
                continue
            for column in columns:
                if row[column] == "-":
                    continue
                value = float(row[column])
                key = (group, column)
                larger = column.endswith("max")
                if key not in worst or (value > worst[key][0] if larger else value < worst[key][0]):
                    worst[key] = (value, f"{row['instance']}/{row['pin']}")

    lines = ["interface\tinput_max\tinput_min\toutput_max\toutput_min\tworst pins"]
    for group, _ in GROUPS:
        values, pins = [], []
        for column in ("input_max", "input_min", "output_max", "output_min"):
            entry = worst.get((group, column))
            values.append(f"{entry[0]:.1f}" if entry else "-")
            if entry:
                pins.append(f"{column} {entry[1]}")
        lines.append("\t".join([group] + values + ["; ".join(pins)]))
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line.replace("\t", "  ") for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
