#!/usr/bin/env python3
"""Spare cell clusters of a final DEF against the release's bars."""
import argparse
import fnmatch
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

# Least of each kind in a cluster. The kit has no 2-input mux, so AO22 with
# one of the cluster's inverters on its select stands in for one.
KINDS = [
    ("inv", re.compile(r"^INVx"), 2),
    ("buf", re.compile(r"^BUFx"), 2),
    ("nand2", re.compile(r"^NAND2x"), 2),
    ("nor2", re.compile(r"^NOR2x"), 2),
    ("aoi22", re.compile(r"^AOI22x"), 1),
    ("oai22", re.compile(r"^OAI22x"), 1),
    ("xor2", re.compile(r"^XOR2x"), 1),
    ("mux2", re.compile(r"^AO22x"), 1),
    ("sdfh", re.compile(r"^SDFHx1_"), 2),
    ("tie", re.compile(r"^TIE(LO|HI)x"), 1),
]
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_\w+$")
# Fill, taps and antenna cells are no placed cells of the level
NOT_PLACED_CELLS = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """Size, class and pins of every macro, as {name: {...}}."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == name and pin is None:
                if macro["size"] is None:
                    raise Unreadable(f"{path}:{number}: macro {name} has no SIZE")
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: SIZE not understood: {line.strip()}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
    if not macros:
        raise Unreadable("the LEF files hold no macro")
    return macros


def statements(handle, section):
    """The statements of one DEF section, each with its line number."""
    text = []
    start = None
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise Unreadable(f"line {start}: statement not closed before END {section}")
            return
        if not text:
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise Unreadable(f"no END {section}")


def read_def(path, macros):
    components = {}
    nets = {}
    units = None
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                try:
                    counts[section] = int(words[1])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {section} count not understood")
                found = 0
                for start, statement in statements(lines, section):
                    found += 1
                    if section == "COMPONENTS":
                        read_component(path, start, statement, macros, components)
                    else:
                        read_net(statement, nets)
                if found != counts[section]:
                    raise Unreadable(f"{path}: {section} announces {counts[section]} and holds {found}")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            raise Unreadable(f"{path}: no {section} section")
    for component in components.values():
        if component["at"] is not None:
            x, y = component["at"]
            component["at"] = (x / units, y / units)
    return components, nets


def read_component(path, line, statement, macros, components):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{line}: component not understood")
    name, master = words[1], words[2]
    if master not in macros:
        raise Unreadable(f"{path}:{line}: {name} is a {master}, which no LEF holds")
    placement = PLACEMENT.search(statement)
    component = {"master": master, "at": None, "orient": "N"}
    if placement:
        component["at"] = (int(placement.group(2)), int(placement.group(3)))
        component["orient"] = placement.group(4)
    components[name] = component


def read_net(statement, nets):
    head = statement.split("+", 1)[0]
    words = head.split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"net not understood: {head[:80]}")
    nets[words[1]] = CONNECTION.findall(head)


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def centre(component, macros):
    x0, y0, x1, y1 = box(component, macros)
    return (x0 + x1) / 2, (y0 + y1) / 2


def kind_of(master):
    for kind, pattern, _ in KINDS:
        if pattern.match(master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs, for sizes and pins")
    parser.add_argument("--map", help="spare map of the ECO (TSV), held to the DEF")
    parser.add_argument("--share", type=float, default=1.0, help="least spare cells, in %% of the level's placed cells")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance from a cell to a cluster (um)")
    parser.add_argument("--dont-use", nargs="*", default=[], help="patterns of cells that the flow does not use")
    parser.add_argument("--report", help="file for the cluster table")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        components, nets = read_def(arguments.def_file, macros)
        map_rows = read_map(arguments.map) if arguments.map else None
    except Unreadable as error:
        print(f"spare check: FAIL, cannot read {error}")
        return 2

    misses = []
    clusters = defaultdict(list)
    level_cells = []
    for name, component in components.items():
        macro = macros[component["master"]]
        spare = SPARE.match(name)
        if name.startswith("spare_"):
            if not spare:
                misses.append(f"{name} names no cluster (spare_<cluster>_<cell>)")
                continue
            if component["at"] is None:
                misses.append(f"{name} is not placed")
                continue
            clusters[spare.group(1)].append(name)
        elif macro["class"].startswith("CORE") and macro["class"] not in NOT_PLACED_CELLS and component["at"] is not None:
            level_cells.append(name)
    if not clusters:
        misses.append("the DEF holds no spare cell")

    # Count and area
    logic = [name for cells in clusters.values() for name in cells
             if kind_of(components[name]["master"]) != "tie"]
    spare_names = [name for cells in clusters.values() for name in cells]
    area = sum(macros[components[name]["master"]]["size"][0] * macros[components[name]["master"]]["size"][1]
               for name in spare_names)
    share = 100.0 * len(logic) / max(1, len(level_cells))
    print(f"spare: {len(spare_names)} cells ({len(logic)} gates and flops, {len(spare_names) - len(logic)} ties), "
          f"{area:.2f} um2, {share:.2f}% of the level's {len(level_cells)} placed cells, in {len(clusters)} clusters")
    if share < arguments.share:
        misses.append(f"{len(logic)} spare gates and flops are {share:.2f}% of the placed cells, under {arguments.share}%")

    for name in spare_names:
        master = components[name]["master"]
        for pattern in arguments.dont_use:
            if fnmatch.fnmatchcase(master, pattern):
                misses.append(f"{name} is a {master}, which the flow does not use ({pattern})")

    # Mix, shape and ties of each cluster
    loads = defaultdict(list)
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            loads[instance].append((pin, net))
    centres = {}
    table = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        mix = Counter(kind_of(components[name]["master"]) for name in cells)
        for kind, _, least in KINDS:
            if mix[kind] < least:
                misses.append(f"cluster {cluster} holds {mix[kind]} {kind}, under {least}")
        boxes = [box(components[name], macros) for name in cells]
        middle = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        points = [centre(components[name], macros) for name in cells]
        centres[cluster] = middle
        spread = max(math.hypot(x - middle[0], y - middle[1]) for x, y in points)
        if spread > arguments.reach / 2:
            misses.append(f"cluster {cluster} spreads {spread:.1f} um from its centre, over {arguments.reach / 2} um")
        ties = {name for name in cells if kind_of(components[name]["master"]) == "tie"}
        for name in ties:
            for pin, net in loads.get(name, []):
                driven[net] = cluster
        for name in cells:
            if name in ties:
                continue
            pins = dict(loads.get(name, []))
            for pin, info in macros[components[name]["master"]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT" and driven.get(pins.get(pin)) != cluster:
                    misses.append(f"{name}/{pin} is not on a tie cell of cluster {cluster}")
                elif info["direction"] == "OUTPUT" and pin in pins:
                    misses.append(f"{name}/{pin} drives net {pins[pin]}, where outputs stay open")
        table.append((cluster, middle, spread, mix, len(cells)))
    for net, cluster in driven.items():
        strangers = [instance for instance, _ in nets[net] if not instance.startswith(f"spare_{cluster}_")]
        if strangers:
            misses.append(f"tie net {net} of cluster {cluster} also reaches {strangers[0]}")

    # Pitch: each cluster's nearest neighbour
    neighbours = []
    for cluster, (x, y) in centres.items():
        others = [math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != cluster]
        if others:
            neighbours.append(min(others))
    if neighbours:
        print(f"spare: nearest cluster {min(neighbours):.1f} to {max(neighbours):.1f} um apart, "
              f"median {statistics.median(neighbours):.1f} um")
        if max(neighbours) > 2 * arguments.reach:
            misses.append(f"a cluster stands {max(neighbours):.1f} um from its nearest, over {2 * arguments.reach} um")

    # Worst distance from a standard cell to its nearest cluster
    worst = (0.0, None)
    if centres:
        points = list(centres.values())
        for name in level_cells:
            x, y = centre(components[name], macros)
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in points)
            if nearest > worst[0]:
                worst = (nearest, name)
        print(f"spare: worst distance {worst[0]:.1f} um, from {worst[1]}")
        if worst[0] > arguments.reach:
            misses.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest cluster, over {arguments.reach} um")

    if map_rows is not None:
        check_map(map_rows, clusters, centres, misses)

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("cluster\tx_um\ty_um\tspread_um\tcells\t" + "\t".join(kind for kind, _, _ in KINDS) + "\n")
            for cluster, (x, y), spread, mix, count in table:
                handle.write(f"{cluster}\t{x:.3f}\t{y:.3f}\t{spread:.2f}\t{count}\t"
                             + "\t".join(str(mix[kind]) for kind, _, _ in KINDS) + "\n")

    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if len(misses) > 40:
        print(f"FAIL and {len(misses) - 40} more")
    if misses:
        print(f"spare check: FAIL, {len(misses)} misses")
        return 1
    print("spare check: pass")
    return 0


def read_map(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["cluster", "x_um", "y_um", "cells"]:
                raise Unreadable(f"{path}: header is not cluster, x_um, y_um, cells")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 4")
                try:
                    rows[fields[0]] = (float(fields[1]), float(fields[2]), set(fields[3].split(",")))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: position not understood")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return rows


def check_map(rows, clusters, centres, misses):
    for cluster in sorted(set(rows) | set(clusters)):
        if cluster not in clusters:
            misses.append(f"the map lists cluster {cluster}, which the DEF lacks")
        elif cluster not in rows:
            misses.append(f"cluster {cluster} of the DEF is not in the map")
        else:
            x, y, cells = rows[cluster]
            cx, cy = centres[cluster]
            if math.hypot(x - cx, y - cy) > 0.01:
                misses.append(f"the map puts cluster {cluster} at ({x}, {y}), the DEF at ({cx:.3f}, {cy:.3f})")
            if cells != set(clusters[cluster]):
                misses.append(f"the map's cells of cluster {cluster} differ from the DEF's")


if __name__ == "__main__":
    sys.exit(main())
