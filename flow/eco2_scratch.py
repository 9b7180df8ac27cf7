#!/usr/bin/env python3
"""Routing of a metal-only ECO's changed nets alone.

hold:   from the edited DEF, a scratch DEF in which every net but the changed
        ones is special, its wires and vias written as rectangles, so that
        the router sees them as fixed shapes and routes the changed nets only.
splice: the changed nets' wires from the routed scratch DEF into the edited
        DEF, with any via that the router defined."""

import argparse
import re
import sys

ROUTING_START = re.compile(r"^\s*\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    sys.exit(f"eco2 scratch: {message}")


def read_tech(path, dbu):
    """Default widths of routing layers and the rectangles of fixed vias."""
    widths = {}
    vias = {}
    layer = None
    routing = False
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("VIARULE", "SITE", "MACRO"):
                layer = None
            if words[0] == "LAYER" and via is None and len(words) >= 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer and via is None:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and via is None:
                widths.setdefault(layer, round(float(words[1]) * dbu))
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif via is not None and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
    if not widths or not vias:
        fail(f"{path} gives no layer widths or vias")
    return widths, vias


def def_vias(lines):
    """Rectangles of the vias that the DEF defines, by rectangle list or rule."""
    vias = {}
    text = " ".join(lines)
    for entry in text.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        rects = []
        params = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    numbers = [int(w) for w in words[index + 3:index + 11] if w not in "()"]
                    rects.append((layer, *numbers[:4]))
                    index += 11
                    continue
                values = []
                cursor = index + 2
                while cursor < len(words) and words[cursor] != "+":
                    values.append(words[cursor])
                    cursor += 1
                params[key] = values
                index = cursor
                continue
            index += 1
        if "VIARULE" in params:
            bottom, cut, top = params["LAYERS"]
            cut_x, cut_y = (int(v) for v in params["CUTSIZE"])
            space_x, space_y = (int(v) for v in params["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in params["ENCLOSURE"])
            rows, cols = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in params.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in params.get("OFFSET", ["0", "0", "0", "0"])]
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left = origin_x - width // 2
            low = origin_y - height // 2
            for row in range(rows):
                for col in range(cols):
                    x = left + col * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    rects.append((cut, x, y, x + cut_x, y + cut_y))
            rects.append((bottom, left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                          left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
            rects.append((top, left - top_x + offsets[2], low - top_y + offsets[3],
                          left + width + top_x + offsets[2], low + height + top_y + offsets[3]))
        if not rects:
            fail(f"via {name} has no shapes that this script reads")
        vias[name] = rects
    return vias


def ndr_widths(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif name and len(words) >= 4 and words[0] == "+" and words[1] == "LAYER" and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def split_sections(path):
    """The DEF as a list of (section, lines), sections being None for text
    between them."""
    sections = []
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") \
                    and len(words) >= 3 and words[-1] == ";":
                sections.append((None, lines))
                current = words[0]
                lines = [line]
            elif current is not None and words[:2] == ["END", current]:
                lines.append(line)
                sections.append((current, lines))
                current = None
                lines = []
            else:
                lines.append(line)
    if current is not None:
        fail(f"{path}: section {current} does not end")
    sections.append((None, lines))
    return sections


def entries(lines):
    """Entries of a DEF section (between its header and END line)."""
    entry = []
    for line in lines[1:-1]:
        if line.lstrip().startswith("- ") and entry:
            yield entry
            entry = []
        entry.append(line)
    if entry:
        yield entry


def entry_name(entry):
    return entry[0].split()[1]


def connectivity(entry):
    """The entry without its routing."""
    kept = []
    for line in entry:
        if ROUTING_START.match(line) or line.lstrip().startswith("NEW "):
            break
        kept.append(line)
    text = "".join(kept).rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    return text


def routing_rects(entry, widths, vias, rules, name):
    """Rectangles of a regular net's wires, patches and vias."""
    head = "".join(entry)
    rule = None
    match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
    if match:
        rule = rules.get(match.group(1))
        if rule is None:
            fail(f"net {name}: no rule {match.group(1)}")
    rects = []
    routing = []
    started = False
    for line in entry:
        if ROUTING_START.match(line):
            started = True
            routing.append(ROUTING_START.sub("", line, count=1))
        elif started and line.lstrip().startswith("NEW "):
            routing.append(line.strip()[4:])
        elif started:
            routing[-1] += " " + line.strip()
    for element in routing:
        element = element.replace(";", " ").replace("(", " ( ").replace(")", " ) ")
        words = element.split()
        if not words:
            continue
        layer = words[0]
        index = 1
        taper = False
        point = None
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                taper = taper or word == "TAPERRULE"
                index += 2
            elif word == "VIRTUAL":
                index += 5
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    width = widths[layer]
                    if rule and not taper and layer in rule:
                        width = rule[layer]
                    half = width // 2
                    start_ext = point[2] if point[2] is not None else half
                    end_ext = extension if extension is not None else half
                    (x1, y1, e1), (x2, y2, e2) = sorted([(point[0], point[1], start_ext), (x, y, end_ext)])
                    if y1 == y2:
                        rects.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
                    elif x1 == x2:
                        rects.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
                    else:
                        fail(f"net {name}: diagonal wire on {layer}")
                point = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                rects.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index = close + 1
            else:
                if word not in vias:
                    fail(f"net {name}: via {word} is not defined")
                metals = [r[0] for r in vias[word] if r[0] in widths]
                rects.append(("VIA", word, metals[0], point[0], point[1]))
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        fail(f"net {name}: via {word} turned {words[index]}")
                    index += 1
    return rects


def hold(args):
    touched = {line.split()[1].replace("\\", "") for line in open(args.changes) if line.startswith("touched ")}
    if not touched:
        fail(f"{args.changes} names no touched net")
    sections = split_sections(args.edited)
    units = None
    for section, lines in sections:
        if section is None:
            for line in lines:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
    if units is None:
        fail(f"{args.edited} gives no units")
    widths, vias = read_tech(args.tech, units)
    rules = {}
    for section, lines in sections:
        if section == "VIAS":
            vias.update(def_vias(lines[1:-1]))
        elif section == "NONDEFAULTRULES":
            rules = ndr_widths(lines)

    special_nets = []
    held = []
    routed = []
    for section, lines in sections:
        if section == "SPECIALNETS":
            special_nets = ["".join(entry) for entry in entries(lines)]
        elif section == "NETS":
            for entry in entries(lines):
                name = entry_name(entry)
                if name.replace("\\", "") in touched:
                    routed.append(connectivity(entry) + " ;\n")
                    continue
                rects = routing_rects(entry, widths, vias, rules, name)
                head = connectivity(entry)
                head = re.sub(r"\s*\+\s*NONDEFAULTRULE\s+\S+", "", head)
                cuts = [f"{layer} 0 ( {x} {y} ) {via}" for kind, via, layer, x, y in
                        (shape for shape in rects if shape[0] == "VIA")]
                body = "".join(f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
                               for layer, x1, y1, x2, y2 in (shape for shape in rects if shape[0] != "VIA"))
                if cuts:
                    body += "\n      + ROUTED " + "\n      NEW ".join(cuts)
                held.append(head + body + " ;\n")
    found = {entry.split()[1].replace("\\", "") for entry in routed}
    if found != touched:
        fail(f"touched nets not in the DEF: {sorted(touched - found)[:5]}")

    with open(args.out, "w") as out:
        for section, lines in sections:
            if section == "SPECIALNETS":
                out.write(f"SPECIALNETS {len(special_nets) + len(held)} ;\n")
                out.writelines(special_nets)
                out.writelines(held)
                out.write("END SPECIALNETS\n")
            elif section == "NETS":
                out.write(f"NETS {len(routed)} ;\n")
                out.writelines(routed)
                out.write("END NETS\n")
            else:
                out.writelines(lines)
    print(f"eco2 scratch: {len(held)} nets held as special shapes, {len(routed)} to route")


def splice(args):
    routed_sections = split_sections(args.routed)
    routing = {}
    new_vias = {}
    for section, lines in routed_sections:
        if section == "NETS":
            for entry in entries(lines):
                body = []
                started = False
                for line in entry:
                    if ROUTING_START.match(line):
                        started = True
                    if started:
                        body.append(line)
                text = "".join(body).rstrip()
                if text.endswith(";"):
                    text = text[:-1].rstrip()
                routing[entry_name(entry)] = text
        elif section == "VIAS":
            for entry in entries(lines):
                new_vias[entry_name(entry)] = "".join(entry)
    sections = split_sections(args.edited)
    known = set()
    for section, lines in sections:
        if section == "VIAS":
            known = {entry_name(entry) for entry in entries(lines)}
    added = {name: text for name, text in new_vias.items() if name not in known}
    spliced = 0
    single = set()
    with open(args.out, "w") as out:
        for section, lines in sections:
            if section == "VIAS":
                out.write(f"VIAS {len(known) + len(added)} ;\n")
                out.writelines(lines[1:-1])
                out.writelines(added.values())
                out.write(lines[-1])
            elif section == "NETS":
                out.write(lines[0])
                for entry in entries(lines):
                    name = entry_name(entry)
                    if name in routing:
                        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connectivity(entry))) < 2:
                            single.add(name)
                        out.write(connectivity(entry) + ("\n" + routing[name] if routing[name] else "") + " ;\n")
                        spliced += 1
                    else:
                        out.writelines(entry)
                out.write(lines[-1])
            else:
                out.writelines(lines)
    if spliced != len(routing):
        fail(f"{spliced} of {len(routing)} routed nets found in {args.edited}")
    unrouted = [name for name, text in routing.items() if not text and name not in single]
    print(f"eco2 scratch: wires of {spliced} nets spliced ({len(single)} with one pin and no wire), {len(added)} vias added"
          + (f", unrouted: {' '.join(unrouted)}" if unrouted else ""))
    if unrouted:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("hold")
    one.add_argument("--edited", required=True)
    one.add_argument("--changes", required=True)
    one.add_argument("--tech", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("splice")
    two.add_argument("--edited", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
