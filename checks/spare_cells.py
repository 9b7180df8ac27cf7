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
USED_FORM = "used <instance> <cluster> <master> <distance_um> <what it joins>"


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
    parser.add_argument("--used", help="change list of a metal-only ECO, whose used lines name the spares it connected")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        components, nets = read_def(arguments.def_file, macros)
        map_rows = read_map(arguments.map) if arguments.map else None
        used = read_used(arguments.used) if arguments.used else None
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

    # Spares that the ECO connected
    placed_spares = {name for cells in clusters.values() for name in cells}
    used_names = set()
    for name, (line, cluster, master, _, _) in (used or {}).items():
        where = f"{arguments.used}:{line}"
        if name not in placed_spares:
            what = "not a placed spare cell" if name in components else "not in the DEF"
            misses.append(f"{where}: used cell {name} is {what}")
            continue
        used_names.add(name)
        if SPARE.match(name).group(1) != cluster:
            misses.append(f"{where}: {name} belongs to cluster {SPARE.match(name).group(1)}, not {cluster}")
        if components[name]["master"] != master:
            misses.append(f"{where}: {name} is a {components[name]['master']}, not a {master}")
    # A connected spare counts as logic of the level from now on
    level_cells.extend(sorted(used_names))

    # Count and area of the spares left
    spare_names = [name for cells in clusters.values() for name in cells]
    left = [name for name in spare_names if name not in used_names]
    logic = [name for name in left if kind_of(components[name]["master"]) != "tie"]
    area = sum(macros[components[name]["master"]]["size"][0] * macros[components[name]["master"]]["size"][1]
               for name in left)
    share = 100.0 * len(logic) / max(1, len(level_cells))
    count = f"{len(left)} cells left" if used is not None else f"{len(left)} cells"
    spent = f", {len(used_names)} used" if used is not None else ""
    print(f"spare: {count} ({len(logic)} gates and flops, {len(left) - len(logic)} ties){spent}, "
          f"{area:.2f} um2, {share:.2f}% of the level's {len(level_cells)} placed cells, in {len(clusters)} clusters")
    if share < arguments.share:
        misses.append(f"{len(logic)} spare gates and flops are {share:.2f}% of the placed cells, under {arguments.share}%")

    for name in spare_names:
        master = components[name]["master"]
        for pattern in arguments.dont_use:
            if fnmatch.fnmatchcase(master, pattern):
                misses.append(f"{name} is a {master}, which the flow does not use ({pattern})")

    # Mix, shape and ties of each cluster
    unnamed = ", and no used line names it" if used is not None else ""
    loads = defaultdict(list)
    driven = {}
    tie_of = {}
    changed = Counter()
    exhausted = []
    for net, pins in nets.items():
        for instance, pin in pins:
            loads[instance].append((pin, net))
    centres = {}
    table = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        # The least of each kind holds for the cells placed, since a metal-only
        # ECO keeps every cell, and the table shows what is left to use
        mix = Counter(kind_of(components[name]["master"]) for name in cells)
        left_mix = Counter(kind_of(components[name]["master"]) for name in cells if name not in used_names)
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
                tie_of[net] = name
        for name in cells:
            if name in ties:
                continue
            pins = dict(loads.get(name, []))
            for pin, info in macros[components[name]["master"]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT" and driven.get(pins.get(pin)) != cluster:
                    if name in used_names:
                        changed[name] += 1
                        if pin not in pins:
                            misses.append(f"used cell {name}/{pin} is left open")
                    else:
                        misses.append(f"{name}/{pin} is not on a tie cell of cluster {cluster}{unnamed}")
                elif info["direction"] == "OUTPUT" and pin in pins:
                    if name in used_names:
                        changed[name] += 1
                    else:
                        misses.append(f"{name}/{pin} drives net {pins[pin]}, where outputs stay open{unnamed}")
        spent_here = sum(1 for name in cells if name in used_names)
        if spent_here and not any(name not in used_names for name in cells if name not in ties):
            exhausted.append(cluster)
        table.append((cluster, middle, spread, left_mix, len(cells) - spent_here, spent_here))
    for net, cluster in driven.items():
        strangers = [instance for instance, _ in nets[net] if not instance.startswith(f"spare_{cluster}_")]
        if strangers and tie_of[net] in used_names:
            changed[tie_of[net]] += 1
        elif strangers:
            misses.append(f"tie net {net} of cluster {cluster} also reaches {strangers[0]}{unnamed}")
    for name in sorted(used_names):
        if not changed[name]:
            misses.append(f"{name} is named as used, but the DEF still holds it as an unused spare")

    # Pitch: each cluster's nearest neighbour
    serving = {cluster: middle for cluster, middle in centres.items() if cluster not in exhausted}
    if exhausted:
        print(f"spare: no gate or flop left in {'cluster' if len(exhausted) == 1 else 'clusters'} "
              f"{', '.join(exhausted)}, left out of pitch and reach")
    neighbours = []
    for cluster, (x, y) in serving.items():
        others = [math.hypot(x - ox, y - oy) for other, (ox, oy) in serving.items() if other != cluster]
        if others:
            neighbours.append(min(others))
    if neighbours:
        print(f"spare: nearest cluster {min(neighbours):.1f} to {max(neighbours):.1f} um apart, "
              f"median {statistics.median(neighbours):.1f} um")
        if max(neighbours) > 2 * arguments.reach:
            misses.append(f"a cluster stands {max(neighbours):.1f} um from its nearest, over {2 * arguments.reach} um")

    # Worst distance from a standard cell to its nearest cluster
    worst = (0.0, None)
    if serving:
        points = list(serving.values())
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

    # Used cells as the DEF connects them
    used_rows = []
    for name in sorted(used_names):
        distance, joins = used[name][3:]
        used_rows.append((name, SPARE.match(name).group(1), components[name]["master"], f"{distance:g}",
                          describe(name, components, nets, loads, macros, tie_of), joins))
    if used is not None:
        print(f"spare: {len(used_names)} used {'cell' if len(used_names) == 1 else 'cells'}, as the DEF connects them")
        for row in used_rows:
            print("  " + "  ".join(row[:4]) + "  " + row[4])

    # Without a change list the report keeps release 1.2's columns
    if arguments.report:
        with open(arguments.report, "w") as handle:
            spent_column = "used\t" if used is not None else ""
            handle.write(f"cluster\tx_um\ty_um\tspread_um\tcells\t{spent_column}"
                         + "\t".join(kind for kind, _, _ in KINDS) + "\n")
            for cluster, (x, y), spread, mix, count, spent_here in table:
                spent_value = f"{spent_here}\t" if used is not None else ""
                handle.write(f"{cluster}\t{x:.3f}\t{y:.3f}\t{spread:.2f}\t{count}\t{spent_value}"
                             + "\t".join(str(mix[kind]) for kind, _, _ in KINDS) + "\n")
            if used is not None:
                handle.write("\ninstance\tcluster\tmaster\tdistance_um\tconnections\tjoins\n")
                for row in used_rows:
                    handle.write("\t".join(row) + "\n")

    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if len(misses) > 40:
        print(f"FAIL and {len(misses) - 40} more")
    if misses:
        print(f"spare check: FAIL, {len(misses)} misses")
        return 1
    print("spare check: pass")
    return 0


def describe(name, components, nets, loads, macros, tie_of):
    """Each signal pin of a cell with its net and what else the net reaches."""
    pins = dict(loads.get(name, []))
    parts = []
    for pin, info in macros[components[name]["master"]]["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = pins.get(pin)
        if net is None:
            parts.append(f"{pin} open")
            continue
        if tie_of.get(net, name) != name:
            parts.append(f"{pin}={net} (tie {tie_of[net]})")
            continue
        others = []
        for instance, other_pin in nets[net]:
            if (instance, other_pin) == (name, pin):
                continue
            if instance == "PIN":
                others.append((0, f"port {other_pin}"))
                continue
            master = components[instance]["master"] if instance in components else None
            direction = macros[master]["pins"].get(other_pin, {}).get("direction", "") if master else ""
            order = 0 if direction == "OUTPUT" else 2 if instance.startswith("spare_") else 1
            others.append((order, f"{instance}/{other_pin}"))
        others.sort()
        shown = ", ".join(text for _, text in others[:3])
        if len(others) > 3:
            shown += f" and {len(others) - 3} more"
        parts.append(f"{pin}={net} ({shown or 'nothing else'})")
    return "; ".join(parts)


def read_used(path):
    entries = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    for number, line in enumerate(lines, 1):
        words = line.split(None, 5)
        if not words or words[0] != "used":
            continue
        if len(words) < 6:
            raise Unreadable(f"{path}:{number}: used line not understood, the form is {USED_FORM}")
        try:
            distance = float(words[4])
        except ValueError:
            raise Unreadable(f"{path}:{number}: distance {words[4]} is not a number in um")
        if not math.isfinite(distance) or distance < 0:
            raise Unreadable(f"{path}:{number}: distance {words[4]} is not a length in um")
        if words[1] in entries:
            raise Unreadable(f"{path}:{number}: {words[1]} is named as used again, first on line {entries[words[1]][0]}")
        entries[words[1]] = (number, words[2], words[3], distance, words[5].strip())
    return entries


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
