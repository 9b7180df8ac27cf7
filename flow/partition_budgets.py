#!/usr/bin/env python3
"""The partition's port budgets by interface, from the top's timing at SS and FF, against its constraints."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Budget lines of the partition's constraints on the main clock, and the port
# lists that they name
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$main -(max|min) (-?[0-9.]+) (.+)$")
PORTS = re.compile(r"^set (\w+) \[get_ports (\{[^}]*\}|\S+)\]$")
# Setup exceptions from a port list: the functional mode leaves those inputs'
# setup untimed, and the shift mode's budget holds their latest arrival
SETUP_FALSE = re.compile(r"^set_false_path -setup -from \$(\w+)$")

# Interfaces of the partition's functional constraints, in their order. The
# resets keep a bound of their own and the ring its own clock.
GROUPS = [("fill and replay inputs", r"^(fill|replay)_"), ("status outputs", r"^stat_"),
          ("array edge outputs", r"^edge_"), ("test inputs", r"^(test_mode|scan_en|scan_in\[([0-9]|1[01])\])$"),
          ("test outputs", r"^scan_out\[([0-9]|1[01])\]$")]


# Test controls, which the functional mode holds by case analysis
CONSTANT_IN_FUNCTION = {"scan_en", "test_mode"}


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return None


def patterns(text):
    return [re.compile("^" + ".*".join(re.escape(part) for part in word.split("*")) + "$")
            for word in text.strip("{}").split()]


def read_budgets(path, setup_false=None, opaque=False):
    """[(direction, side, value, patterns)] in the order of the file; a later line wins. The port
    patterns of setup exceptions are added to setup_false where it is given."""
    lists, budgets, depth = {}, [], 0
    for line in path.read_text().splitlines():
        line = line.strip()
        depth += line.count("{") - line.count("}") if line.startswith(("if ", "foreach ", "for ", "while ", "}")) else 0
        found = PORTS.match(line)
        if found:
            lists[found.group(1)] = patterns(found.group(2))
            continue
        found = SETUP_FALSE.match(line)
        if found:
            if setup_false is None:
                raise ValueError(f"{path}: a setup exception where none is expected: {line}")
            if found.group(1) not in lists:
                raise ValueError(f"{path}: ${found.group(1)} is no port list")
            setup_false.extend(lists[found.group(1)])
            continue
        if line.startswith("set_false_path") and "-setup" in line:
            raise ValueError(f"{path}: setup exception not understood: {line}")
        found = DELAY.match(line)
        if not found:
            continue
        if depth:
            raise ValueError(f"{path}: a budget under a condition is not understood: {line}")
        direction, side, value, target = found.groups()
        if target.startswith("$"):
            if target[1:] not in lists and not opaque:
                raise ValueError(f"{path}: {target} is no port list")
            # A list built some other way may hold any port: a pin that it
            # covers last has no budget that this reader knows
            ports = lists.get(target[1:])
        else:
            inner = re.match(r"^\[get_ports (\{[^}]*\}|\S+)\]$", target)
            if not inner:
                raise ValueError(f"{path}: budget line not understood: {line}")
            ports = patterns(inner.group(1))
        budgets.append((direction, side, float(value), ports))
    return budgets


def budget_of(budgets, direction, side, pin):
    value = None
    for entry_direction, entry_side, entry_value, ports in budgets:
        if entry_direction != direction or entry_side != side:
            continue
        if ports is None:
            value = "unknown"
        elif any(port.match(pin) for port in ports):
            value = entry_value
    if value == "unknown":
        raise ValueError(f"the {side} {direction} budget of {pin} comes from a port list that is not understood")
    return value


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="the partition's functional constraints")
    arguments = parser.parse_args()
    setup_false = []
    try:
        budgets = read_budgets(arguments.constraints, setup_false)
    except (OSError, ValueError) as error:
        print(f"budgets: FAIL, {error}")
        return 1
    misses = []
    untimed = set()
    constant = set()

    worst = {}
    for corner, path, columns in (("SS", arguments.slow, ("input_max", "output_max", "input_min", "output_min")),
                                  ("FF", arguments.fast, ("input_min", "output_min"))):
        rows = read(path)
        if not rows:
            print(f"budgets: FAIL, no pins in {path}")
            return 1
        for row in rows:
            group = group_of(row["pin"])
            if group is None:
                continue
            for column in columns:
                direction, side = column.split("_")
                if column == "input_max" and any(port.match(row["pin"]) for port in setup_false):
                    untimed.add(f"{row['instance']}/{row['pin']}")
                    continue
                if row[column] == "-":
                    if row["pin"] in CONSTANT_IN_FUNCTION:
                        constant.add(f"{row['instance']}/{row['pin']}")
                        continue
                    if direction == row["direction"]:
                        misses.append(f"{row['instance']}/{row['pin']} has no {side} {direction} reading at {corner}")
                    continue
                value = float(row[column])
                try:
                    budget = budget_of(budgets, direction, side, row["pin"])
                except ValueError as error:
                    print(f"budgets: FAIL, {error}")
                    return 1
                if budget is None:
                    misses.append(f"{row['instance']}/{row['pin']} has no {side} {direction} budget")
                elif (value > budget) if side == "max" else (value < budget):
                    misses.append(f"{row['instance']}/{row['pin']} {column} {value:.1f} ps at {corner}, "
                                  f"budget {budget:.0f} ps")
                key = (group, column, corner)
                larger = column.endswith("max")
                if key not in worst or (value > worst[key][0] if larger else value < worst[key][0]):
                    worst[key] = (value, f"{row['instance']}/{row['pin']}")

    columns = [("input_max", "SS"), ("input_min", "SS"), ("input_min", "FF"), ("output_max", "SS"),
               ("output_min", "SS"), ("output_min", "FF")]
    lines = ["\t".join(["interface"] + [f"{column} {corner}" for column, corner in columns] + ["worst pins"])]
    for group, _ in GROUPS:
        values, pins = [], []
        for column, corner in columns:
            entry = worst.get((group, column, corner))
            values.append(f"{entry[0]:.1f}" if entry else "-")
            if entry:
                pins.append(f"{column} {corner} {entry[1]}")
        lines.append("\t".join([group] + values + ["; ".join(pins)]))
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line.replace("\t", "  ") for line in lines))
    for miss in misses[:20]:
        print(f"budgets: FAIL, {miss}")
    if len(misses) > 20:
        print(f"budgets: {len(misses) - 20} more pins outside their budgets")
    if constant:
        print(f"budgets: {len(constant)} pins have no reading, because the functional mode holds them constant "
              f"({', '.join(sorted(CONSTANT_IN_FUNCTION))})")
    if untimed:
        print(f"budgets: {len(untimed)} chain-input pins are not held to a late budget, because the functional "
              f"mode's setup on them is false (make scan-setup-proof); their hold is held to the budget")
    if not misses:
        print(f"budgets: pass, every pin of every copy within the budgets of {arguments.constraints}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
