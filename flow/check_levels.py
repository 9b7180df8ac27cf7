"""Channels between the partitions, utilization and SLVT share of each level,
read from the final DEF files; exits 1 on a miss."""

import argparse
import re
import sys


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components.append((name, master, location))
    return die, rows, components


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


# The core is the die less its margins. A rectilinear outline always has four
# more convex corners than concave ones, so the inset area follows from the
# lengths of its edges.
def core_area(die, rows):
    margin_x = min(x for x, _ in rows) - min(x for x, _ in die)
    margin_y = min(y for _, y in rows) - min(y for _, y in die)
    edges = list(zip(die, die[1:] + die[:1]))
    horizontal = sum(abs(x1 - x0) for (x0, y0), (x1, y1) in edges if y0 == y1)
    vertical = sum(abs(y1 - y0) for (x0, y0), (x1, y1) in edges if x0 == x1)
    return polygon_area(die) - horizontal * margin_y - vertical * margin_x + 4 * margin_x * margin_y


def level_figures(path, masters):
    die, rows, components = read_def(path)
    used = 0.0
    cells = 0
    fast = 0
    for name, master, _ in components:
        if master not in masters:
            raise SystemExit(f"check: {path} places {name} of {master}, which no LEF defines")
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.endswith("SPACER"):
            continue
        used += width * height
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        cells += 1
        fast += master.endswith("_SL")
    return {"utilization": used / core_area(die, rows), "cells": cells, "slvt": fast, "components": components}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "DEF", "MIN", "MAX"),
                        help="a level's DEF and its utilization range in percent")
    parser.add_argument("--partition", required=True, help="master of the hardened partition")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--max-slvt", type=float, default=32.0)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    failures = 0

    def check(name, ok, detail):
        nonlocal failures
        print(f"check {name:<22} {'ok  ' if ok else 'FAIL'}  {detail}")
        failures += not ok

    for name, path, low, high in args.level:
        figures = level_figures(path, masters)
        share = 100 * figures["utilization"]
        check(f"{name} utilization", float(low) <= share <= float(high),
              f"{share:.1f}%, allowed {low}% to {high}%")
        slvt = 100.0 * figures["slvt"] / max(figures["cells"], 1)
        check(f"{name} threshold", figures["cells"] > 0 and slvt <= args.max_slvt,
              f"{figures['slvt']} of {figures['cells']} cells SLVT ({slvt:.1f}%), allowed {args.max_slvt:.0f}%")

        # Channels: the partitions in one column, each gap above zero and
        # within the limit
        copies = sorted((location[1], location[0], instance)
                        for instance, master, location in figures["components"]
                        if master == args.partition and location)
        if not copies:
            continue
        height = masters[args.partition]["size"][1]
        gaps = [upper[0] - (lower[0] + height) for lower, upper in zip(copies, copies[1:])]
        column = len({round(x, 3) for _, x, _ in copies}) == 1
        widest = max(gaps) if gaps else 0.0
        check(f"{name} channels", column and all(0 < gap <= args.max_channel for gap in gaps),
              f"{len(copies)} partitions {'in one column' if column else 'out of line'}, channels "
              f"{', '.join(f'{gap:.3f}' for gap in gaps)} um, widest {widest:.3f}, allowed {args.max_channel:g}")

    print(f"check: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
