#!/usr/bin/env python3
"""The worst setup and hold ends of a level as sign-off and the flow read them, side by side.

Sign-off's readings come from its timing facts (timing/MODE/CORNER/sta.tsv of
a sign-off run), the flow's from flow/correlation_ends.tcl. Each table holds
the worst N ends of either reading, ordered by sign-off's.
"""
import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"setup": "max", "hold": "min"}


def signoff_slacks(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: slack line not understood: {line.strip()}")
            side, check, value, end = fields[1], fields[2], float(fields[4]) * 1000.0, fields[5]
            if check not in ("setup", "hold", "output setup", "output hold"):
                continue
            key = (side, end)
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["scene"], row["check"], row["endpoint"])
            value = float(row["slack_ps"])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise ValueError(f"{path}: no ends")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
    parser.add_argument("--flow", required=True, help="the flow's ends (correlation_ends.tcl)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        flow = flow_slacks(arguments.flow)
        lines, worst = [], 0.0
        if arguments.title:
            lines.append(arguments.title)
        for corner, scene in CORNERS.items():
            signoff = signoff_slacks(arguments.signoff, arguments.mode, corner)
            for check, side in CHECKS.items():
                theirs = {end: value for (s, end), value in signoff.items() if s == side}
                ours = {end: value for (sc, d, end), value in flow.items() if sc == scene and d == side}
                chosen = sorted(theirs, key=theirs.get)[:arguments.count]
                worst_ends = set(chosen)
                missing = [end for end in chosen if end not in ours]
                if missing:
                    raise ValueError(f"the flow has no reading at {corner} {check} for {', '.join(missing[:3])}")
                chosen += [end for end in sorted(ours, key=ours.get)[:arguments.count] if end not in chosen]
                chosen.sort(key=lambda end: theirs.get(end, float("inf")))
                lines.append(f"{check} at {corner}: worst {arguments.count} ends of each reading")
                lines.append("sign-off ps\tflow ps\tflow - sign-off\tend")
                for end in chosen:
                    a, b = theirs.get(end), ours.get(end)
                    difference = "-" if a is None or b is None else f"{b - a:+.1f}"
                    if a is not None and b is not None and end in worst_ends:
                        worst = max(worst, abs(b - a))
                    lines.append("\t".join(["-" if a is None else f"{a:.1f}", "-" if b is None else f"{b:.1f}",
                                            difference, end]))
                lines.append("")
        lines.append(f"largest difference on sign-off's worst {arguments.count} ends: {worst:.1f} ps")
    except (OSError, ValueError, KeyError) as error:
        print(f"correlation: FAIL, {error}")
        return 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
