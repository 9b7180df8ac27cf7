#!/usr/bin/env python3
"""Writes the spare-cell map of both levels and grades, from the ECO's spare
map files, as the integration notes' table page."""

import argparse
import csv
import sys

HEADER = """..
   Written by flow/eco1_spare_table.py (make spare-table) from the
   spare maps of both levels' layouts; do not edit.

Duranta-TLE spare cells
=======================

Every cluster holds the same cells, all named ``spare_<cluster>_<kind><n>``:
four INVx1, four BUFx2, three NAND2x1, three NOR2x1, one each of AOI22x1,
OAI22x1, XOR2x1 and AO22x1 (the 2-input mux, its select through one of the
inverters), two SDFHx1 and two TIELOx1 that hold every input, clock pins
included. Places are the clusters' centres in um from the level's origin.
"""


def read_map(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"cluster", "x_um", "y_um", "cells"} <= set(rows[0]):
        sys.exit(f"spare table: {path} is no spare map")
    return rows


def table(title, rows):
    lines = [title, "-" * len(title), "", f"{len(rows)} clusters, {sum(len(r['cells'].split(',')) for r in rows)} cells.", ""]
    columns = 4
    width = (9, 9, 9)
    rule = " ".join(["=" * width[0] + " " + "=" * width[1] + " " + "=" * width[2]] * columns)
    lines.append(rule)
    lines.append(" ".join([f"{'cluster':<{width[0]}} {'x':>{width[1]}} {'y':>{width[2]}}"] * columns))
    lines.append(rule)
    for start in range(0, len(rows), columns):
        cells = [f"{r['cluster']:<{width[0]}} {float(r['x_um']):>{width[1]}.1f} {float(r['y_um']):>{width[2]}.1f}"
                 for r in rows[start:start + columns]]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", nargs=2, action="append", metavar=("TITLE", "FILE"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = [HEADER]
    for title, path in args.map:
        lines.extend(table(title, read_map(path)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
