#!/usr/bin/env python3
"""Nets whose routing an ECO changed although the ECO did not change their
connections, from the start's and the final DEF, against a target."""

import argparse
import hashlib
import re
import sys


def net_routes(path):
    """A digest of each regular net's routing, by name."""
    routes = {}
    in_nets = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            elif name is not None:
                if re.match(r"^\+ (ROUTED|FIXED|NEW)\b|^NEW\b", stripped) or text:
                    text.append(stripped)
            if stripped.endswith(";") and name is not None:
                routing = [t for t in text if not t.startswith("+ USE") and not t.startswith("+ SOURCE")]
                routes[name] = hashlib.sha1("\n".join(routing).encode()).hexdigest()
                name = None
    if not in_nets:
        raise SystemExit(f"eco nets: {path} has no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's list of touched nets")
    parser.add_argument("--target", type=float, required=True, help="share of the start's nets, in percent")
    args = parser.parse_args()

    touched = set()
    with open(args.changes) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0] == "touched":
                touched.add(words[1].strip())
    if not touched:
        raise SystemExit(f"eco nets: {args.changes} lists no touched nets")
    start = net_routes(args.start)
    final = net_routes(args.final)
    if not start or not final:
        raise SystemExit("eco nets: a DEF has no nets")
    unescape = lambda name: name.replace("\\", "")
    touched = {unescape(name) for name in touched}
    others = [name for name in start
              if name in final and unescape(name) not in touched and start[name] != final[name]]
    share = 100.0 * len(others) / len(start)
    verdict = "pass" if share <= args.target else "FAIL"
    print(f"eco nets: {verdict}, {len(others)} of {len(start)} start nets rerouted beyond the "
          f"{len(touched)} that the ECO changed ({share:.2f}%, target {args.target}%)")
    for name in others[:20]:
        print(f"  {name}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
