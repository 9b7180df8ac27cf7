#!/usr/bin/env python3
"""Writes a grade's ECO 2 top configuration from its ECO 1 configuration."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--eco1", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--layers", required=True, help="layers that must stay as released")
parser.add_argument("--allowed", required=True)
args = parser.parse_args()

text = open(args.eco1).read()
body = text[text.index("\n[[macro]]"):]

# The frozen block of ECO 1 gives way to one with no exception
start = body.index("\n# ECO 1 on release")
end = body.index("\n# Bump feeds")
layers = ", ".join(f'"{layer}"' for layer in args.layers.split())
frozen = f'''
# ECO 2 on release 1.2's top: connections in {args.allowed},
# so every other layer, the cells, their places and the fill stay as the start
# has them. Sign-off counts a V1 via on M1 too, for its pad on the cell's pin.
[frozen]
start = "{args.build}/eco2/duranta_tle/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = [{layers}]
reason = "a change of the metal layers {args.allowed}: spare cells of release 1.2 connected, no cell added, removed, resized or moved"
'''
body = body[:start] + "\n" + frozen + body[end:]

head = f'''# Duranta-TLE top level, {args.grade}, ECO 2 (release 1.3): release 1.2's
# configuration with the metal-only change's netlist, layout and frozen start.
# Written by flow/eco2_config.py from the ECO 1 configuration.
include = "signoff/duranta_tle{'' if args.build == 'build' else '_1100'}.limits.toml"
design = "{args.design}"

[files]
synth = "{args.build}/eco2/synth/duranta_tle/synth.v"
def = "{args.build}/eco2/duranta_tle/final.def"
gds = "{args.build}/eco2/duranta_tle/final.gds"
'''
open(args.out, "w").write(head + body)
