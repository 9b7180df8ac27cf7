#!/usr/bin/env python3
"""Activity by pin of one level from the simulator's activity by net, and SRAM enabled shares."""
import argparse
import json
import re
import sys

import netlist

SRAM = re.compile(r"^fakeram7_(\d+)x(\d+)$")
ITEM = re.compile(r"\(|\)|[^\s()]+")


def read_saif(path):
    """Duration and the nets of every instance path, as {path: {net: (t0, t1, tx, tc)}}."""
    with open(path) as handle:
        items = ITEM.findall(handle.read())
    duration = None
    scopes = {}
    path = []
    frames = []
    values = {}
    name = None
    position = 0
    while position < len(items):
        item = items[position]
        if item == ")":
            frame = frames.pop()
            if frame == "INSTANCE":
                path.pop()
            elif frame == "entry":
                scopes.setdefault("/".join(path), {})[name] = (
                    values.get("T0", 0), values.get("T1", 0), values.get("TX", 0), values.get("TC", 0))
            position += 1
            continue
        if item != "(":
            position += 1
            continue
        keyword = items[position + 1]
        parent = frames[-1] if frames else None
        if keyword == "INSTANCE":
            path.append(unescape(items[position + 2]))
            frames.append("INSTANCE")
            position += 3
        elif parent == "NET":
            name = unescape(keyword)
            values = {}
            frames.append("entry")
            position += 2
        elif parent == "entry":
            values[keyword] = int(items[position + 2])
            frames.append("value")
            position += 3
        else:
            if keyword == "DURATION":
                duration = int(items[position + 2])
            frames.append(keyword)
            position += 2
    return duration, scopes


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([/\[\]\\])", r"\\\1", name)


# The power analysis reads activity by pin, so each pin gets the figures of its
# net, as a VCD reader does when told to follow nets
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", help="activity by net from the simulator")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--scope", required=True, help="instance path of the level in the file, with /")
    parser.add_argument("--out", required=True, help="activity by pin")
    parser.add_argument("--srams", required=True, help="SRAM enabled shares (JSON)")
    arguments = parser.parse_args()

    duration, scopes = read_saif(arguments.saif)
    nets = scopes.get(arguments.scope)
    if nets is None or not duration:
        print(f"saif: no scope {arguments.scope} in {arguments.saif}")
        return 1
    module = netlist.read(arguments.netlist)[arguments.top]

    constant = {"0": (duration, 0, 0, 0), "1": (0, duration, 0, 0)}
    written = 0
    missing = set()
    srams = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE power", "(NET"]
    for port in module.port_bits():
        if port in nets:
            lines.append(f"({escape(port)} " + figures(nets[port]) + ")")
    lines.append(")")
    for instance in module.instances.values():
        pins = []
        for pin, bits in instance.pins.items():
            for bit, net in enumerate(reversed(bits)):
                values = constant.get(net) or nets.get(net)
                if values is None:
                    missing.add(net)
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{bit}]"
                pins.append(f"({escape(name)} " + figures(values) + ")")
        if pins:
            lines.append(f"(INSTANCE {escape(instance.name)}")
            lines.append("(NET")
            lines.extend(pins)
            lines.append(")")
            lines.append(")")
            written += len(pins)
        match = SRAM.match(instance.cell)
        if match:
            enable = instance.pins["ce_in"][0]
            t0, t1, tx, _ = constant.get(enable) or nets.get(enable, (0, 0, duration, 0))
            srams.append({"instance": instance.name, "cell": instance.cell,
                          "enabled": t1 / duration, "unknown": tx / duration})
    lines.extend([")", ")"])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.srams, "w") as handle:
        json.dump({"duration_ps": duration, "srams": srams}, handle, indent=1)
    print(f"saif: {arguments.scope}: {written} pins from {len(nets)} nets over {duration} ps, "
          f"{len(missing)} nets without activity, {len(srams)} SRAMs")

    # A netlist other than the simulated one shows as nets the file does not know
    if len(missing) > 0.01 * max(len(nets), 1):
        print(f"FAIL saif: {len(missing)} nets of {arguments.netlist} have no activity, "
              f"for example {sorted(missing)[0]}")
        return 1
    return 0


def figures(values):
    t0, t1, tx, tc = values
    return f"(T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc})"


if __name__ == "__main__":
    sys.exit(main())
