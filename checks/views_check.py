#!/usr/bin/env python3
"""Reads the hand-off views of both levels back with the tools that take them."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOP = "duranta_tle"
PARTITION = "tle_lane_group"
LEVELS = (PARTITION, TOP)
CORNERS = ("SS", "TT", "FF")
COMPARED_CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# The model and the top's own timing without clock reconvergence credit do the
# same sums on the same delays, apart from table interpolation at the output
# loads, which 5 ps covers with room.
TOLERANCE_PS = 5.0
# The written constraints must time exactly like the project's own
READBACK_TOLERANCE_PS = 0.01
SESSION_SECONDS = 1800
# Die area layer of the kit's layer map, which the GDS merge draws
DIE_MARKER = (235, 0)

# Ports named by interface in the printed table; every port is compared
NAMED_PORTS = (
    ("descriptor", ("desc_valid", "desc_data[0]", "desc_data[95]", "desc_ready")),
    ("replay", ("replay_req", "replay_ready")),
    ("AXI AR", ("m_axi_arvalid", "m_axi_arready", "m_axi_araddr[9]", "m_axi_araddr[39]")),
    ("AXI R", ("m_axi_rvalid", "m_axi_rdata[0]", "m_axi_rdata[511]", "m_axi_rresp[1]", "m_axi_rready")),
    ("edge", ("edge_data[0]", "edge_data[1023]", "edge_valid[0]", "edge_valid[63]")),
    ("ring", ("ring_in_valid", "ring_in_data[0]", "ring_out_valid", "ring_out_data[7]")),
    ("scan", ("scan_en", "scan_in[0]", "scan_out[0]", "scan_in[60]", "scan_out[60]")),
    ("reset", ("rst_n", "ring_rst_n")),
)

# Warnings that may stand while a file is read and first timed: the
# message, a pattern that its text must match, and the reason
LIBRARY_WARNINGS = {
    "STA-1140": ("", "the SRAM view is read once for each corner of a session"),
    "STA-1122": ("XN?OR2", "the kit's FF libraries lack a few XOR and XNOR arcs that the others have"),
    "STA-9716": ("", "outputs that the interface ties to constants have no arcs; every port's paths are compared"),
}
NETLIST_WARNINGS = {
    "ORD-2011": ("master (FILLER|TAPCELL)", "fill and tap cells have no timing view"),
    "STA-0198": ("(FILLER|TAPCELL)", "fill and tap cells have no timing view"),
}
CONSTRAINT_WARNINGS = {
    "STA-3793": ("scan_en", "scan_en is held at the partitions' pins, whose models keep their scan arcs, which is pessimistic"),
}

# Layers and test nets of each level's abstract, in the block's coordinates
ABSTRACT = {
    PARTITION: {
        "pin_layers": "M4", "supply_layer": "M6", "top_layer": "M6",
        "nets": "west {{M4 -10 60} {pin clk}} east {{M4 129.5 59} {pin edge_data[0]}}"
                " over {{M5 60 -10} {M5 60 126.6}}",
    },
    TOP: {
        "pin_layers": "M4 M5", "supply_layer": "M9", "top_layer": "M9",
        "nets": "notch {{M4 20 20} {M5 140 240}} west {{M4 60 180} {pin desc_data[0]}}"
                " south {{M5 200 -10} {pin scan_in[35]}}",
    },
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def run(args, name, script, env, marker="views check:"):
    """One timer session; its log is scanned for errors and for warnings
    while a view is read."""
    log = args.work / f"{name}.log"
    log.unlink(missing_ok=True)
    command = shlex.split(args.timer) + ["-log", str(log), str(script)]
    started = time.time()
    try:
        done = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.DEVNULL,
                              stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - started
    if not log.exists():
        fail(f"{name}: no log")
        return []
    lines = log.read_text(errors="replace").splitlines()
    if status != 0:
        fail(f"{name}: the session ended with {status}; see {log}")
    reading = None
    for line in lines:
        if line.startswith(f"{marker} reading "):
            reading = line.split(" reading ", 1)[1]
        elif line.startswith(f"{marker} read "):
            reading = None
        if "[ERROR" in line:
            fail(f"{name}: {line}")
        match = re.match(r"\[WARNING (\S+)\]", line)
        if match and reading is not None:
            suffix = Path(reading).suffix
            allowed = {".sdc": CONSTRAINT_WARNINGS, ".lib": LIBRARY_WARNINGS, ".gz": LIBRARY_WARNINGS,
                       ".v": NETLIST_WARNINGS}.get(suffix, {})
            pattern = allowed.get(match.group(1), (None,))[0]
            if pattern is None or not re.search(pattern, line):
                fail(f"{name}: reading {Path(reading).name}: {line}")
    print(f"{name}: {seconds:.0f} s")
    return [line for line in lines if line.startswith(marker)]


def module_ports(netlist):
    """Declarations of the netlist's first module: (direction, range, name)."""
    ports = []
    header = True
    with open(netlist) as handle:
        for line in handle:
            text = line.strip()
            if header:
                header = not text.endswith(");")
                continue
            match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$", text)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif text:
                break
    if not ports:
        fail(f"no ports declared in {netlist}")
    return ports


def netlist_ports(netlist):
    """Port bits of the netlist's module."""
    names = []
    for _, bits, name in module_ports(netlist):
        if not bits:
            names.append(name)
            continue
        high, low = (int(value) for value in bits.strip("[]").split(":"))
        names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return names


def die_outline(def_file):
    """The DEF's die area as rectangles in microns, slab by slab."""
    units, points = None, None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if units is None or not points:
        fail(f"no units or die area in {def_file}")
        return []
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0 / units, y0 / units, x1 / units, y1 / units)]
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    ys = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[::2], crossings[1::2]):
            slabs.append([left, bottom, right, top])
    merged = []
    for slab in slabs:
        for other in merged:
            if other[0] == slab[0] and other[2] == slab[2] and other[3] == slab[1]:
                other[3] = slab[3]
                break
        else:
            merged.append(slab)
    return [tuple(value / units for value in slab) for slab in merged]


def read_slacks(path):
    """{port: (setup, hold, setup without credit, hold without credit, bound)}"""
    slacks = {}
    if not path.exists():
        fail(f"no slacks in {path}")
        return slacks
    for line in path.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        values = [None if word == "none" else float(word) for word in words[1:]]
        slacks[words[0]] = values
    return slacks


def check_abstracts(args, views):
    outlines = {}
    for level in LEVELS:
        settings = ABSTRACT[level]
        ports = args.work / f"{level}.ports"
        ports.write_text("\n".join(netlist_ports(views[level] / f"{level}.v")) + "\n")
        outline = die_outline(getattr(args, f"def_{level}"))
        outlines[level] = outline
        env = {
            "TECH_LEF": args.tech_lef, "CELL_LEFS": " ".join(args.cell_lefs), "PLATFORM_DIR": args.platform,
            "VIEWS_MACRO": level, "VIEWS_LEF": str(views[level] / f"{level}.lef"), "VIEWS_WORK": str(args.work),
            "VIEWS_OUTLINE": " ".join("{%g %g %g %g}" % piece for piece in outline),
            "VIEWS_SUPPLY_LAYER": settings["supply_layer"], "VIEWS_TOP_LAYER": settings["top_layer"],
            "VIEWS_PIN_LAYERS": settings["pin_layers"], "VIEWS_PORTS_FILE": str(ports),
            "VIEWS_TEST_NETS": settings["nets"],
        }
        lines = run(args, f"{level}.abstract", args.checks / "views_lef.tcl", env)
        for line in lines:
            print(line.replace("views check: ", "  "))
        if not any(line.endswith(f"{level} abstract ok") for line in lines):
            fail(f"{level}: the abstract check did not pass")
    return outlines


def check_layouts(views, outlines):
    """Each GDS as the parent's merge reads it: one top cell of the level's
    name over the die, and in the notch no shape but the die marker."""
    try:
        import klayout.db as layout_db
    except ImportError as error:
        fail(f"the layout reader cannot be loaded: {error}")
        return
    for level in LEVELS:
        started = time.time()
        layout = layout_db.Layout()
        layout.read(str(views[level] / f"{level}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{level}: the GDS has top cells {tops}")
            continue
        top = layout.top_cells()[0]
        box = top.dbbox()
        outline = outlines[level]
        width = max(piece[2] for piece in outline)
        height = max(piece[3] for piece in outline)
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 \
                or abs(box.top - height) > 1e-6:
            fail(f"{level}: the GDS spans {box}, the die {width} x {height}")
        markers = []
        for notch in notch_rectangles(outline):
            region = layout_db.DBox(*notch).enlarged(-0.001, -0.001)
            for index in layout.layer_indexes():
                shapes = top.begin_shapes_rec_touching(index, region)
                while not shapes.at_end():
                    info = layout.get_info(index)
                    if (info.layer, info.datatype) == DIE_MARKER:
                        markers.append(shapes.shape().dbbox().transformed(shapes.dtrans()))
                    else:
                        fail(f"{level}: the GDS has a shape on {info} in the notch at"
                             f" {shapes.shape().dbbox().transformed(shapes.dtrans())}")
                    shapes.next()
        notch = ""
        if notch_rectangles(outline):
            notch = ", nothing in the notch"
            if markers:
                notch += f" but the die marker {DIE_MARKER[0]}/{DIE_MARKER[1]}, drawn as {', '.join(map(str, markers))}"
        print(f"  {level} GDS: top cell {tops[0]}, {box.width():.3f} x {box.height():.3f} um{notch}"
              f" ({time.time() - started:.0f} s)")


def notch_rectangles(outline):
    """The bounding box less the outline, on the grid of its edges."""
    xs = sorted({0.0} | {piece[0] for piece in outline} | {piece[2] for piece in outline})
    ys = sorted({0.0} | {piece[1] for piece in outline} | {piece[3] for piece in outline})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 + 1e-9 and p[1] <= y0 + 1e-9 and x1 <= p[2] + 1e-9 and y1 <= p[3] + 1e-9
                       for p in outline):
                cells.append((x0, y0, x1, y1))
    return cells


def lefs(args, level, views):
    """What the parent reads to link a level's netlist: the kit's LEFs and
    those of the blocks inside."""
    names = [args.tech_lef] + args.cell_lefs + getattr(args, f"macro_lefs_{level}")
    if level == TOP:
        names.append(str(views[PARTITION] / f"{PARTITION}.lef"))
    return " ".join(names)


def libraries(args, level, corner, views):
    libs = getattr(args, f"cell_libs_{corner}") + getattr(args, f"macro_libs_{level}")
    if level == TOP:
        libs.append(str(views[PARTITION] / f"{PARTITION}_{corner}.lib"))
    return libs


def check_constraints(args, views):
    print(f"\nConstraints read back, worst and total slack (ps) at each corner, view against source")
    for level in LEVELS:
        for mode in MODES:
            results = {}
            for role, sdc in (("view", views[level] / f"{level}.{mode}.sdc"),
                              ("source", args.constraints / f"{level}.{mode}.sdc")):
                name = f"{level}.{mode}.{role}"
                env = {f"VIEWS_LIBS_{corner}": " ".join(libraries(args, level, corner, views)) for corner in CORNERS}
                env.update({"VIEWS_LEFS": lefs(args, level, views), "VIEWS_DESIGN": level, "VIEWS_OUT": str(args.work / name), "VIEWS_ROLE": role,
                            "VIEWS_NETLIST": str(views[level] / f"{level}.v"),
                            "VIEWS_SPEF": str(views[level] / f"{level}.spef"), "VIEWS_SDC": str(sdc)})
                run(args, name, args.checks / "views_readback.tcl", env)
                path = args.work / f"{name}.slacks"
                results[role] = {}
                if path.exists():
                    for line in path.read_text().splitlines():
                        corner, check, worst, total = line.split()
                        results[role][(corner, check)] = (float(worst), float(total))
            text = (views[level] / f"{level}.{mode}.sdc").read_text()
            if re.search(r"^\s*source\s", text, re.M) or re.search(r"(^|[\s{\[\"'])/\w", text, re.M):
                fail(f"{level} {mode}: the written constraints source a file or name a path")
            for corner in CORNERS:
                row = []
                for check in ("setup", "hold"):
                    view = results["view"].get((corner, check))
                    source = results["source"].get((corner, check))
                    if view is None or source is None:
                        fail(f"{level} {mode} {corner} {check}: no slack")
                        continue
                    row.append(f"{check} {view[0]:9.2f} / {source[0]:9.2f} tns {view[1]:8.2f} / {source[1]:8.2f}")
                    if max(abs(view[0] - source[0]), abs(view[1] - source[1])) > READBACK_TOLERANCE_PS:
                        fail(f"{level} {mode} {corner} {check}: the view's constraints time to {view}, the source to {source}")
                print(f"  {level:15s} {mode:6s} {corner}  " + "   ".join(row))


def wrapper_netlist(views, path):
    ports = module_ports(views[TOP] / f"{TOP}.v")
    names = ", ".join(name for _, _, name in ports)
    declarations = "\n".join(f" {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports)
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    path.write_text(f"module {TOP}_wrapper ({names});\n{declarations}\n {TOP} u_model ({connections});\nendmodule\n")


def check_model(args, views):
    wrapper = args.work / f"{TOP}_wrapper.v"
    wrapper_netlist(views, wrapper)
    top_slacks, model_slacks = {}, {}
    for corner in CORNERS:
        if corner in COMPARED_CORNERS:
            name = f"{TOP}.{corner}.design"
            env = {"VIEWS_ROLE": "design", "VIEWS_OUT": str(args.work / name), "VIEWS_LEFS": lefs(args, TOP, views),
                   "VIEWS_LIBS": " ".join(libraries(args, TOP, corner, views)),
                   "VIEWS_NETLISTS": str(views[TOP] / f"{TOP}.v"), "VIEWS_DESIGN": TOP,
                   "VIEWS_SPEF": str(views[TOP] / f"{TOP}.spef"),
                   "VIEWS_SDC": str(args.constraints / f"{TOP}.func.sdc")}
            run(args, name, args.checks / "views_ports.tcl", env)
            top_slacks[corner] = read_slacks(args.work / f"{name}.slacks")
            wrapper_sdc = args.work / f"{name}.wrapper.sdc"
        else:
            wrapper_sdc = args.work / f"{TOP}.SS.design.wrapper.sdc"
        name = f"{TOP}.{corner}.model"
        env = {"VIEWS_ROLE": "model", "VIEWS_OUT": str(args.work / name),
               "VIEWS_LEFS": f"{args.tech_lef} {views[TOP] / f'{TOP}.lef'}",
               "VIEWS_LIBS": str(views[TOP] / f"{TOP}_{corner}.lib"), "VIEWS_NETLISTS": str(wrapper),
               "VIEWS_DESIGN": f"{TOP}_wrapper", "VIEWS_SDC": str(wrapper_sdc)}
        run(args, name, args.checks / "views_ports.tcl", env)
        model_slacks[corner] = read_slacks(args.work / f"{name}.slacks")

    print(f"\nTiming model of {TOP} against its own timing, functional mode, slack in ps")
    print("  model: the Liberty view in a wrapper; top: the netlist and SPEF with the partitions' views;")
    print("  bare: the top without clock reconvergence credit. A miss is |model - bare| over"
          f" {TOLERANCE_PS:g} ps or model - top over {TOLERANCE_PS:g} ps.")
    header = "  {:10s} {:17s}".format("", "")
    for corner in COMPARED_CORNERS:
        header += f" | {corner + ' setup':^20s} | {corner + ' hold':^20s}"
    print(header)
    print("  {:10s} {:17s}".format("interface", "port") + " |  model    top   bare" * 2 * len(COMPARED_CORNERS))

    def value(number):
        return "  none" if number is None else f"{number:6.1f}"

    misses = []
    compared = 0
    worst = (0.0, "")
    for corner in COMPARED_CORNERS:
        top, model = top_slacks.get(corner, {}), model_slacks.get(corner, {})
        if not top or not model:
            fail(f"{corner}: no slacks to compare")
            continue
        if set(top) != set(model):
            fail(f"{corner}: the model has ports {sorted(set(model) ^ set(top))[:5]} that differ from the top's")
        for port in sorted(set(top) & set(model)):
            for index, check in ((0, "setup"), (1, "hold")):
                mine, theirs, bare = model[port][index], top[port][index], top[port][index + 2]
                if (mine is None) != (theirs is None):
                    misses.append(f"{corner} {check} {port}: model {mine}, top {theirs}")
                    continue
                if mine is None:
                    continue
                compared += 1
                if abs(mine - bare) > abs(worst[0]):
                    worst = (mine - bare, f"{corner} {check} {port}")
                if abs(mine - bare) > TOLERANCE_PS or mine - theirs > TOLERANCE_PS:
                    misses.append(f"{corner} {check} {port}: model {mine:.2f}, top {theirs:.2f}, bare {bare:.2f}")
    for interface, ports in NAMED_PORTS:
        for port in ports:
            row = "  {:10s} {:17s}".format(interface, port)
            for corner in COMPARED_CORNERS:
                top, model = top_slacks.get(corner, {}), model_slacks.get(corner, {})
                if port not in top or port not in model:
                    fail(f"{corner}: port {port} was not timed")
                    continue
                for index in (0, 1):
                    row += f" | {value(model[port][index])} {value(top[port][index])} {value(top[port][index + 2])}"
            bound = [top_slacks[corner][port][4] for corner in COMPARED_CORNERS
                     if port in top_slacks.get(corner, {}) and top_slacks[corner][port][4] is not None]
            if bound:
                row += "  bound: " + ", ".join(f"{slack:.1f}" for slack in bound)
            print(row)
    print(f"  {compared} port checks compared at {' and '.join(COMPARED_CORNERS)}, the largest difference from the"
          f" bare top {worst[0]:+.2f} ps ({worst[1]}); {len(misses)} misses")
    print("  bound: worst slack of paths under set_max_delay, which the model cannot hold; not compared")
    for miss in misses:
        fail(f"model: {miss}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the grade's constraints")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--cell-libs-{corner}", nargs="+", required=True)
    for level in LEVELS:
        parser.add_argument(f"--macro-libs-{level}", nargs="+", required=True)
        parser.add_argument(f"--macro-lefs-{level}", nargs="+", required=True)
        parser.add_argument(f"--def-{level}", required=True)
    args = parser.parse_args()
    args.checks = Path(__file__).resolve().parent
    args.work.mkdir(parents=True, exist_ok=True)

    views = {level: args.views / level for level in LEVELS}
    for level in LEVELS:
        names = [f"{level}.lef", f"{level}.gds", f"{level}.v", f"{level}.spef", "README.md"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}.{mode}.sdc" for mode in MODES]
        for name in names:
            if not (views[level] / name).is_file() or (views[level] / name).stat().st_size == 0:
                fail(f"{level}: {name} is missing or empty")
    if failures:
        print("views check: FAIL, views missing")
        return 1

    started = time.time()
    print("Abstracts")
    outlines = check_abstracts(args, views)
    print("\nLayouts")
    check_layouts(views, outlines)
    check_constraints(args, views)
    check_model(args, views)
    print(f"\nviews check: {time.time() - started:.0f} s")
    if failures:
        print(f"views check: FAIL, {len(failures)} faults")
        return 1
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
