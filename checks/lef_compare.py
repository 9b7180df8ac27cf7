#!/usr/bin/env python3
"""A grade's abstract against the 1.0 GHz grade's: outline, pins and obstructions, shape for shape."""
import argparse
import re
import sys
from pathlib import Path


def read_macro(path, name):
    """SIZE, ORIGIN, pins {name: (direction, use, {layer: shapes})} and obstructions {layer: shapes}."""
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no MACRO {name}")
    body = match.group(1)
    macro = {"pins": {}, "obs": {}}
    for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        macro[key] = " ".join(found.group(1).split()) if found else None
    section, pin, layer = None, None, None
    for number, line in enumerate(body.splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        head = words[0]
        if head == "PIN":
            section, pin, layer = "pin", words[1], None
            macro["pins"][pin] = {"DIRECTION": None, "USE": None, "shapes": {}}
        elif head == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section, pin = None, None
        elif head == "OBS":
            section, layer = "obs", None
        elif head == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and head in ("DIRECTION", "USE"):
            macro["pins"][pin][head] = words[1]
        elif section in ("pin", "obs") and head == "LAYER":
            layer = words[1]
        elif section in ("pin", "obs") and head in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"{path}: a shape without a layer in MACRO {name}, line {number}")
            shape = (head,) + tuple(round(float(value), 4) for value in words[1:] if value not in (";", "MASK"))
            target = macro["pins"][pin]["shapes"] if section == "pin" else macro["obs"]
            target.setdefault(layer, []).append(shape)
    for pin in macro["pins"].values():
        for shapes in pin["shapes"].values():
            shapes.sort()
    for shapes in macro["obs"].values():
        shapes.sort()
    return macro


def compare(name, release, grade):
    faults = []
    for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
        if release[key] != grade[key]:
            faults.append(f"{name}: {key} {grade[key]} against the 1.0 GHz grade's {release[key]}")
    for pin in sorted(set(release["pins"]) | set(grade["pins"])):
        if pin not in grade["pins"]:
            faults.append(f"{name}: pin {pin} is missing")
            continue
        if pin not in release["pins"]:
            faults.append(f"{name}: pin {pin} is new")
            continue
        ours, theirs = grade["pins"][pin], release["pins"][pin]
        for key in ("DIRECTION", "USE"):
            if ours[key] != theirs[key]:
                faults.append(f"{name}: pin {pin} {key} {ours[key]} against {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            faults.append(f"{name}: pin {pin} shapes {ours['shapes']} against {theirs['shapes']}")
    for layer in sorted(set(release["obs"]) | set(grade["obs"])):
        if release["obs"].get(layer) != grade["obs"].get(layer):
            faults.append(f"{name}: obstructions on {layer} differ "
                          f"({len(grade['obs'].get(layer, []))} shapes against {len(release['obs'].get(layer, []))})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("MACRO", "RELEASE", "GRADE"),
                        help="a macro's name, the 1.0 GHz grade's abstract and the grade's")
    arguments = parser.parse_args()
    failed = 0
    for name, release_path, grade_path in arguments.pair:
        try:
            release = read_macro(Path(release_path), name)
            grade = read_macro(Path(grade_path), name)
        except (OSError, ValueError) as error:
            print(f"lef compare: FAIL, {error}")
            failed += 1
            continue
        faults = compare(name, release, grade)
        shapes = sum(len(shapes) for pin in grade["pins"].values() for shapes in pin["shapes"].values())
        obstructions = sum(len(shapes) for shapes in grade["obs"].values())
        if faults:
            failed += 1
            for fault in faults[:20]:
                print(f"lef compare: FAIL, {fault}")
            if len(faults) > 20:
                print(f"lef compare: {len(faults) - 20} more differences")
        else:
            print(f"lef compare {name}: pass, outline {grade['SIZE']}, {len(grade['pins'])} pins with {shapes} shapes "
                  f"and {obstructions} obstructions equal to the 1.0 GHz grade's")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
