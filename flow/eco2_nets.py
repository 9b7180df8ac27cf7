#!/usr/bin/env python3
"""Nets and layers that a metal-only ECO changed, from the start's and the
final DEF: nets rerouted beyond the ECO's own against a target, and every
layer whose wires or vias differ against the layers that the ECO may use."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def via_layers(path):
    """Cut layer of each via that the DEF defines."""
    layers = {}
    in_vias = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS "):
                in_vias = True
                continue
            if not in_vias:
                continue
            if line.startswith("END VIAS"):
                break
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
            if "+ LAYERS" in line and name:
                parts = line.split("+ LAYERS")[1].split()
                layers[name] = parts[1]
    return layers


def cut_layer(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"^VIA(\d)(\d)", via)
    if not match:
        raise SystemExit(f"eco2 nets: no layer known for via {via}")
    return f"V{match.group(1)}"


def net_shapes(path, defined):
    """Wires, patches and vias of each regular net, by layer."""
    shapes = {}
    in_nets = False
    name = None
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
                shapes[name] = defaultdict(list)
                continue
            if name is None:
                continue
            match = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$", stripped)
            if match:
                layer, rest = match.groups()
                rest = re.sub(r"\bTAPERRULE\s+\S+|\bTAPER\b|\bSTYLE\s+\d+|\bMASK\s+\d+", "", rest).strip()
                points = POINT.findall(rest)
                tail = POINT.sub("", rest).split()
                if len(points) >= 2 or "RECT" in tail or not tail:
                    shapes[name][layer].append(rest)
                if tail and tail[0] not in ("RECT",):
                    shapes[name][cut_layer(tail[0], defined)].append(rest)
            elif stripped.startswith("+ ") or stripped == ";":
                pass
            if stripped.endswith(";"):
                name = None
    if not in_nets or not shapes:
        raise SystemExit(f"eco2 nets: {path} has no nets")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's list of changes")
    parser.add_argument("--target", type=float, required=True, help="share of the start's nets, in percent")
    parser.add_argument("--allowed", nargs="+", required=True, help="layers that the ECO may change")
    args = parser.parse_args()

    touched = set()
    with open(args.changes) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0] == "touched":
                touched.add(words[1].strip().replace("\\", ""))
    if not touched:
        raise SystemExit(f"eco2 nets: {args.changes} lists no touched nets")

    start = net_shapes(args.start, via_layers(args.start))
    final = net_shapes(args.final, via_layers(args.final))
    plain = lambda name: name.replace("\\", "")
    others = []
    changed_layers = defaultdict(set)
    for name in sorted(set(start) | set(final)):
        before = start.get(name, {})
        after = final.get(name, {})
        layers = {layer for layer in set(before) | set(after)
                  if sorted(before.get(layer, [])) != sorted(after.get(layer, []))}
        if not layers:
            continue
        for layer in layers:
            changed_layers[layer].add(name)
        if plain(name) not in touched:
            others.append(name)

    share = 100.0 * len(others) / len(start)
    strays = sorted(set(changed_layers) - set(args.allowed))
    nets_ok = share <= args.target
    print(f"eco2 nets: {'pass' if nets_ok else 'FAIL'}, {len(others)} of {len(start)} start nets rerouted beyond "
          f"the {len(touched)} that the ECO changed ({share:.3f}%, target {args.target}%)")
    for name in others[:20]:
        print(f"  {name}: {' '.join(sorted(l for l in changed_layers if name in changed_layers[l]))}")
    print(f"eco2 layers: {'pass' if not strays else 'FAIL'}, changed "
          + ", ".join(f"{layer} ({len(changed_layers[layer])} nets)" for layer in sorted(changed_layers))
          + f"; allowed {' '.join(args.allowed)}")
    sys.exit(0 if nets_ok and not strays else 1)


if __name__ == "__main__":
    main()
