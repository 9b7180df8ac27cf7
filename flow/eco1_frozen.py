#!/usr/bin/env python3
"""Writes the start cells that an ECO removed into its sign-off
configuration's [frozen] exceptions, from the ECO's list of changes."""

import argparse
import re
import sys

BEGIN = "# Start cells that the ECO removed, written by flow/eco1_frozen.py from its list of changes\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    removed = []
    moved = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "removed":
                removed.append(words[1])
            elif words and words[0] == "moved":
                moved.append(words[1])
    if moved:
        sys.exit(f"eco frozen: {len(moved)} start cells moved, which the ECO must not do: {' '.join(moved[:5])}")
    if not removed:
        sys.exit(f"eco frozen: {args.changes} lists no removed cells")
    names = sorted(set(removed))
    text = open(args.config).read()
    match = re.search(r"(?ms)^\[frozen\]\n.*?(?=^\n|\Z)", text)
    if not match:
        sys.exit(f"eco frozen: {args.config} has no [frozen] table")
    table = match.group(0)
    body = [line for line in table.splitlines(keepends=True)
            if not line.startswith("except") and not line.startswith("    \"") and line != "]\n"
            and line != BEGIN]
    listing = BEGIN + "except = [\n" + "".join(f'    "{name}",\n' for name in names) + "]\n"
    new_table = "".join(body[:-1]) + listing + body[-1] if body[-1].startswith("reason") else "".join(body) + listing
    open(args.config, "w").write(text.replace(table, new_table))
    print(f"eco frozen: {len(names)} removed start cells listed in {args.config}")


if __name__ == "__main__":
    main()
