#!/usr/bin/env python3
"""Integration tables of the top from its final DEF, its bumps and the port timing runs."""
import argparse
import re
import sys
from collections import defaultdict

GROUPS = 4
TOP_CHAINS = 9
GROUP_CHAINS = 13
LANES_PER_GROUP = 16
LANE_BITS = 16


class TableError(Exception):
    pass


def interface_of(port):
    """Interface name of a port, as the tables group them."""
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    if not match:
        raise TableError(f"port name not understood: {port}")
    base, bit = match.group(1), match.group(2)
    bit = int(bit) if bit is not None else None
    if base in ("clk", "ring_clk"):
        return base
    if base in ("rst_n", "ring_rst_n"):
        return "resets"
    if base in ("test_mode", "scan_en"):
        return "test_mode, scan_en"
    if base in ("scan_in", "scan_out"):
        if bit < TOP_CHAINS:
            return "scan, top (chains 0-8)"
        group = (bit - TOP_CHAINS) // GROUP_CHAINS
        first = TOP_CHAINS + GROUP_CHAINS * group
        return f"scan, group {group} (chains {first}-{first + GROUP_CHAINS - 1})"
    if base.startswith("desc_"):
        return "descriptor"
    if base.startswith("m_axi_ar"):
        return "AXI4 read address"
    if base.startswith("m_axi_r"):
        return "AXI4 read data"
    if base.startswith("replay_"):
        return "replay"
    if base.startswith("ring_in_") or base.startswith("ring_out_"):
        return "ring"
    if base in ("edge_valid", "edge_data"):
        lane = bit if base == "edge_valid" else bit // LANE_BITS
        group = lane // LANES_PER_GROUP
        first = LANES_PER_GROUP * group
        return f"array edge, lanes {first}-{first + LANES_PER_GROUP - 1}"
    raise TableError(f"port {port} belongs to no interface")


def interface_order(name):
    order = ["clk", "ring_clk", "resets", "test_mode, scan_en", "descriptor", "AXI4 read address",
             "AXI4 read data", "replay", "ring"]
    if name in order:
        return (order.index(name), 0)
    if name.startswith("scan, top"):
        return (len(order), -1)
    number = int(re.search(r"(\d+)", name).group(1))
    return (len(order) + (0 if name.startswith("scan") else 1), number)


def signal_names(ports):
    bases = sorted({port.split("[")[0] for port in ports})
    if len(bases) > 3:
        prefix = bases[0]
        for base in bases[1:]:
            while not base.startswith(prefix):
                prefix = prefix[:-1]
        return f"``{prefix}*``"
    return ", ".join(f"``{base}``" for base in bases)


def read_def(path):
    """Die outline and the signal pins: name, direction, layer, x, y and shape in um."""
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                block = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    block.append(line)
                pins = parse_pins("".join(block), units, count)
                break
    if units is None or die is None or not pins:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    return die, pins


def parse_pins(text, units, count):
    pins = {}
    entries = [entry for entry in text.split("\n    - ") if entry.strip()]
    if len(entries) != count:
        raise TableError(f"PINS section holds {len(entries)} pins, its header says {count}")
    for entry in entries:
        entry = entry.strip().lstrip("- ")
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not (direction and layer and place):
            raise TableError(f"pin {name} not understood")
        if place.group(3) != "N":
            raise TableError(f"pin {name} is placed {place.group(3)}, only N is read")
        x0, y0, x1, y1 = (int(value) / units for value in layer.groups()[1:])
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer.group(1),
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
            "shape": (x1 - x0, y1 - y0),
        }
    return pins


def edge_of(pin, die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if abs(pin["x"] - min(xs)) < 0.1:
        return "west"
    if abs(pin["x"] - max(xs)) < 0.1:
        return "east"
    if abs(pin["y"] - max(ys)) < 0.1:
        return "north"
    if abs(pin["y"] - min(ys)) < 0.1:
        return "south"
    raise TableError(f"pin at {pin['x']}, {pin['y']} lies on no outer edge of the die")


def read_timing(path):
    rows = {}
    means = {}
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# mean clock arrival:"):
                fields = line.split(":", 1)[1].split()
                means = {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise TableError(f"{path}: line not understood: {line}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows or not means:
        raise TableError(f"{path}: no ports or no mean clock arrival")
    return means, rows


def read_sources(path):
    """Feed points of each rail in the [power] block of the sign-off configuration."""
    counts = defaultdict(int)
    net = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"sources\.(\w+) = \[", line)
            if start:
                net = start.group(1)
            elif net and line.strip() == "]":
                net = None
            elif net and re.match(r'\s*\["M9", [0-9.]+, [0-9.]+\],', line):
                counts[net] += 1
    if not counts:
        raise TableError(f"{path}: no [power] sources")
    return counts


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["net", "x", "y", "straps"]:
            raise TableError(f"{path}: unexpected header {header}")
        for line in handle:
            net, x, y, straps = line.strip().split(",")
            bumps.append((net, float(x), float(y), int(straps)))
    if not bumps:
        raise TableError(f"{path}: no bumps")
    return bumps


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def outline_table(die):
    rows = [[f"{x:.3f}", f"{y:.3f}"] for x, y in die]
    return table(["x (um)", "y (um)"], rows)


def pin_table(pins, die):
    groups = defaultdict(list)
    for name, pin in pins.items():
        groups[(interface_of(name), edge_of(pin, die), pin["layer"])].append(name)
    rows = []
    for (interface, edge, layer), names in sorted(groups.items(), key=lambda item: (interface_order(item[0][0]),
                                                                                     item[0][1])):
        along = "y" if edge in ("west", "east") else "x"
        values = sorted(pins[name][along] for name in names)
        shapes = {pins[name]["shape"] for name in names}
        if len(shapes) != 1:
            raise TableError(f"{interface}: pins of several shapes on the {edge} edge")
        width, height = shapes.pop()
        span = f"{values[0]:.3f}" if len(values) == 1 else f"{values[0]:.3f} to {values[-1]:.3f}"
        rows.append([interface, signal_names(names), str(len(names)), edge, layer, f"{along} = {span}",
                     f"{width:.3f} x {height:.3f}"])
    return table(["interface", "ports", "pins", "edge", "layer", "position (um)", "pin (um)"], rows)


def by_interface(rows):
    """Rows of timed ports grouped by interface and clock."""
    groups = defaultdict(list)
    for name, row in rows.items():
        if row["clock"] != "-":
            groups[(interface_of(name), row["clock"])].append(row)
    return sorted(groups.items(), key=lambda item: (interface_order(item[0][0]), item[0][1]))


def number(value):
    return None if value in ("-", "") else float(value)


def arrival_summary(rows):
    count = sum(int(row["registers"]) for row in rows)
    if count == 0:
        return None
    mean = sum(int(row["registers"]) * float(row["mean"]) for row in rows if int(row["registers"])) / count
    low = min(float(row["low"]) for row in rows if int(row["registers"]))
    high = max(float(row["high"]) for row in rows if int(row["registers"]))
    partitions = sum(int(row["partitions"]) for row in rows)
    return count, partitions, mean, low, high


def arrival_table(slow, fast):
    rows = []
    for (interface, clock), slow_rows in by_interface(slow):
        fast_rows = [fast[row["port"]] for row in slow_rows]
        slow_summary = arrival_summary(slow_rows)
        fast_summary = arrival_summary(fast_rows)
        if slow_summary is None or fast_summary is None:
            raise TableError(f"{interface}: timed ports with no register on {clock}")
        count, partitions, *_ = slow_summary
        kind = "partition clock pins" if partitions == count else (
            "registers" if partitions == 0 else f"registers, {partitions} partition pins")
        cells = [interface, clock, f"{count} {kind}"]
        for summary in (slow_summary, fast_summary):
            _, _, mean, low, high = summary
            cells += [f"{mean:.1f}", f"{low:.1f} to {high:.1f}"]
        rows.append(cells)
    return table(["interface", "clock", "registers", "SS mean", "SS range", "FF mean", "FF range"], rows)


def budget_rows(mode, slow, fast):
    rows = []
    for (interface, clock), slow_rows in by_interface(slow):
        for direction in ("input", "output"):
            timed = [row for row in slow_rows if row["direction"] == direction]
            if not timed:
                continue
            late = [row for row in timed if number(row["budget_max"]) is not None]
            early = [fast[row["port"]] for row in timed if number(fast[row["port"]]["budget_min"]) is not None]
            cells = [interface, mode, direction, clock, f"{len(timed)}"]
            for group, field in ((late, "max"), (early, "min")):
                if not group:
                    cells += ["--", "--", "--", "--"]
                    continue
                budgets = sorted({float(row[f"budget_{field}"]) for row in group})
                references = sorted({float(row[f"reference_{field}"]) for row in group})
                if direction == "input":
                    at_port = [float(row[f"reference_{field}"]) + float(row[f"budget_{field}"]) for row in group]
                else:
                    at_port = [float(row[f"edge_{field}"]) + float(row[f"reference_{field}"])
                               - float(row[f"budget_{field}"]) for row in group]
                slack = min(float(row[f"slack_{field}"]) for row in group)
                cells += [spread(budgets), spread(references), spread(sorted(at_port)), f"{slack:.1f}"]
            rows.append(cells)
    return rows


def spread(values):
    if values[-1] - values[0] < 0.05:
        return f"{values[0]:.1f}"
    return f"{values[0]:.1f} to {values[-1]:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--bumps", required=True, help="bumps.csv of the bump feeds")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--timing", nargs="+", required=True, metavar="MODE:CORNER:FILE",
                        help="port timing of flow/integration_timing.tcl")
    parser.add_argument("--run", required=True, help="command that made the tables")
    parser.add_argument("--commit", required=True, help="commit whose layout was read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Duranta-TLE integration tables")
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_file)
        bumps = read_bumps(args.bumps)
        sources = read_sources(args.config)
        timing = {}
        for entry in args.timing:
            mode, corner, path = entry.split(":", 2)
            timing[(mode, corner)] = read_timing(path)
        for needed in [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]:
            if needed not in timing:
                raise TableError(f"no timing run for {needed[0]} at {needed[1]}")
        names = set(pins)
        for (mode, corner), (_, rows) in timing.items():
            if set(rows) != names - {"clk", "ring_clk"}:
                missing = sorted((names - {"clk", "ring_clk"}) ^ set(rows))[:5]
                raise TableError(f"{mode} {corner}: ports differ from the DEF's, e.g. {missing}")
        text = render(args, die, pins, bumps, sources, timing)
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"integration tables: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"integration tables: {len(pins)} pins, {len(bumps)} bumps, written to {args.out}")
    return 0


def render(args, die, pins, bumps, sources, timing):
    out = []
    title = args.title
    out += [f".. Generated by checks/integration_tables.py ({args.run}); do not edit.", "",
            title, "=" * len(title), "",
            f"These tables are read off the top's final layout of commit {args.commit} by ``{args.run}``",
            f"(DEF ``{args.def_file}``): the outline and pins from the DEF, the bumps from the bump feeds, and",
            "the clock arrivals and port delays from the timer on the final netlist and SPEF with the",
            "partition's Liberty views, one session for each mode and corner. Times are in ps and lengths",
            "in um.", ""]

    out += ["Outline", "-------", "",
            "The die is an L given by its corners, counter-clockwise from the west end of the notch's",
            "top edge. The notch is the quadrant below and west of the third corner.", "",
            outline_table(die), ""]

    out += ["Pins", "----", "",
            "Every signal pin is a rectangle of the size given, centred at the position on its edge.", "",
            pin_table(pins, die), ""]

    counts = defaultdict(int)
    straps = defaultdict(set)
    for net, _, _, under in bumps:
        counts[net] += 1
        straps[net].add(under)
    xs = sorted({x for _, x, _, _ in bumps})
    ys = sorted({y for _, _, y, _ in bumps})
    pitch = min(b - a for a, b in zip(xs, xs[1:]))
    rows = [[net, str(counts[net]), ", ".join(str(s) for s in sorted(straps[net])), str(sources.get(net, 0))]
            for net in sorted(counts)]
    out += ["Bumps", "-----", "",
            f"The bumps stand on a {pitch:.0f} um grid, columns at x = {xs[0]:.3f} to {xs[-1]:.3f} and rows at "
            f"y = {ys[0]:.3f} to {ys[-1]:.3f},",
            "VDD and VSS in a checkerboard, wherever the whole pad clears the notch. Feed points are those of the",
            "``[power]`` block of the top's sign-off configuration.", "",
            table(["rail", "bumps", "M9 straps under each pad", "feed points"], rows), ""]
    grid = []
    for y in reversed(ys):
        cells = [f"{y:.3f}"]
        for x in xs:
            found = [net for net, bx, by, _ in bumps if abs(bx - x) < 1e-3 and abs(by - y) < 1e-3]
            cells.append(found[0] if found else "--")
        grid.append(cells)
    out += ["Bump map, north at the top (``--`` is over the notch or off the die):", "",
            table(["y \\\\ x"] + [f"{x:.3f}" for x in xs], grid), ""]

    slow_means, slow = timing[("func", "SS")]
    fast_means, fast = timing[("func", "FF")]
    clock_rows = []
    for clock in ("clk", "ring_clk"):
        pin = pins[clock]
        clock_rows.append([f"``{clock}``", f"{edge_of(pin, die)}, {pin['layer']}, x = {pin['x']:.3f}"
                           if edge_of(pin, die) in ("north", "south") else f"{edge_of(pin, die)}, {pin['layer']}",
                           f"{slow_means[clock]:.1f}", f"{fast_means[clock]:.1f}"])
    arrivals = arrival_table(slow, fast)
    out += ["Clock arrival", "-------------", "",
            "The mean clock arrival over all registers is what the port budgets count from. Each register's",
            "arrival is taken midway between its early and late rising arrival, derates included, from the",
            "clock port's edge.", "",
            table(["clock", "pin", "mean at SS", "mean at FF"], clock_rows), "",
            "Registers that capture each interface's inputs or launch its outputs, in the functional mode.",
            "Where the registers lie in a partition, the arrival is that at the partition's clock pin, and the",
            "partition's own tree adds its insertion delay behind it.", "",
            arrivals, ""]

    budget = budget_rows("func", slow, fast) + budget_rows("shift", timing[("shift", "SS")][1],
                                                           timing[("shift", "FF")][1])
    out += ["Port delays", "-----------", "",
            "The budget is the SDC's delay outside the block. The timer counts it from the clock arrival at a",
            "reference register whose midway arrival is the mean, taken late for the maximum at SS and early for",
            "the minimum at FF for inputs, and the other way round for outputs. The time at the port counts",
            "from the launching edge at the clock port. For an input it is the reference plus the budget, when",
            "the data may arrive at the latest (max) or at the earliest (min). For an output it is the capturing",
            "edge and the reference less the budget, when the parent takes the data (max) or until when it",
            "holds it (min). Slack is the worst of the interface, setup at SS and hold at FF. Paths bounded by",
            "``set_max_delay -ignore_clock_latency`` alone are left out of the outputs' rows.", "",
            table(["interface", "mode", "dir", "clock", "ports", "max", "reference SS", "at port SS",
                   "setup slack", "min", "reference FF", "at port FF", "hold slack"],
                  budget), ""]
    untimed_ports = sorted(name for name, row in slow.items() if row["clock"] == "-")
    if untimed_ports:
        out += [f"Ports with no timed path in the functional mode ({len(untimed_ports)}): "
                + ", ".join(f"``{name}``" for name in untimed_ports) + ".", ""]
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
