#!/usr/bin/env python3
"""The integration notes' page of spare cells that release 1.3 used and the
spares left, from each grade's ECO 2 list of changes and spare check."""

import argparse
import re


def used_lines(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "used":
                if len(words) < 10 or words[5] != "joins" or words[7] != "at":
                    raise SystemExit(f"eco2 spare table: {path}: line not understood: {line.strip()}")
                rows.append(words[1:5] + [words[6], words[8], words[9]])
    return rows


def left_count(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^cluster\t", line)
            if match:
                header = line.rstrip("\n").split("\t")
                break
        else:
            raise SystemExit(f"eco2 spare table: {path} has no cluster table")
        cells = header.index("cells")
        used = header.index("used") if "used" in header else None
        left = 0
        taken = 0
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                break
            left += int(fields[cells])
            taken += int(fields[used]) if used is not None else 0
    return left, taken


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", nargs=3, action="append", required=True,
                        metavar=("TITLE", "CHANGES", "SPARE_CHECK"))
    args = parser.parse_args()

    lines = [
        "..",
        "   Written by flow/eco2_spare_table.py (make eco2-spare-table) from the",
        "   ECO 2 layouts' lists of changes and spare checks; do not edit.",
        "",
        "Duranta-TLE spare cells used by release 1.3",
        "============================================",
        "",
        "Release 1.3 connected these spare cells of the top level. The",
        "partitions use none. Places are in um from the top's origin, and the",
        "distance runs from the spare to the cell that it joins. Every other",
        "spare keeps its ties and its dont_touch, and the page Duranta-TLE",
        "spare cells still gives every cluster's place.",
        "",
    ]
    for title, changes, check in args.grade:
        rows = used_lines(changes)
        left, taken = left_count(check)
        if taken != len(rows):
            raise SystemExit(f"eco2 spare table: {check} counts {taken} used, {changes} lists {len(rows)}")
        lines += [title, "-" * len(title), "",
                  f"{len(rows)} used, {left} left at the top level.", ""]
        header = ["spare", "cluster", "cell", "joins", "distance (um)", "x", "y"]
        table = [header] + [[row[0], row[1], row[2], row[4], row[3], row[5], row[6]] for row in rows]
        widths = [max(len(str(row[col])) for row in table) for col in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in table[1:]:
            lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
        lines += [rule, ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
