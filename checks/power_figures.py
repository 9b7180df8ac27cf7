#!/usr/bin/env python3
"""Power figures of the loads against full load, with the SRAM figures of the specification."""
import argparse
import json
import os
import sys

# Specification figures in mW, all estimates
SRAM_ENABLED_MW = {"fakeram7_128x64": 2.5, "fakeram7_64x256": 6.0}
SRAM_DISABLED_MW = 0.1
LIMITS = {"idle": 15.0, "partial": 40.0}
IDLE_CELL_AIM = 15.0
RUNS = ["top"] + [f"group{g}" for g in range(4)]


def load_figures(folder, load):
    with open(os.path.join(folder, "window.json")) as handle:
        window = json.load(handle)
    cells = {}
    for level in ("top", "partition"):
        with open(os.path.join(folder, f"cells_{level}.txt")) as handle:
            for line in handle:
                name, value, _ = line.split()
                cells[name] = float(value)
    srams = []
    for run in RUNS:
        with open(os.path.join(folder, f"{run}_srams.json")) as handle:
            for sram in json.load(handle)["srams"]:
                sram["run"] = run
                srams.append(sram)
    sram_mw = 0.0
    unknown = 0.0
    for sram in srams:
        share = sram["enabled"]
        sram_mw += share * SRAM_ENABLED_MW[sram["cell"]] + (1.0 - share) * SRAM_DISABLED_MW
        unknown = max(unknown, sram["unknown"])
    cell_mw = sum(cells[run] for run in RUNS)

    # Idle is cell power alone, with every SRAM disabled
    if load == "idle":
        sram_mw = 0.0
    return {"window": window, "cells": cells, "cell_mw": cell_mw, "sram_mw": sram_mw,
            "sram_unknown": unknown, "sram_enabled": max(sram["enabled"] for sram in srams),
            "srams": srams, "total_mw": cell_mw + sram_mw}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder holding one folder per load")
    parser.add_argument("--sram-mw", action="append", default=[], metavar="CELL=MW",
                        help="enabled SRAM figures of the speed grade, in place of the 1.0 GHz grade's")
    parser.add_argument("loads", nargs="+")
    arguments = parser.parse_args()
    for item in arguments.sram_mw:
        cell, value = item.split("=")
        if cell not in SRAM_ENABLED_MW:
            parser.error(f"no SRAM named {cell}")
        SRAM_ENABLED_MW[cell] = float(value)
    print("SRAM figures enabled: " + ", ".join(f"{cell} {mw} mW" for cell, mw in SRAM_ENABLED_MW.items()))

    figures = {load: load_figures(os.path.join(arguments.folder, load), load)
               for load in arguments.loads + ["full"]}
    full = figures["full"]
    failed = 0
    print("power estimates at the typical corner (mW; SRAMs by the specification's figures)")
    print(f"{'load':8} {'window ns':>13} {'top':>8} {'groups 0-3':>31} {'cells':>8} {'SRAMs':>8} {'total':>8}")
    for load in ["full"] + arguments.loads:
        entry = figures[load]
        window = entry["window"]
        groups = " ".join(f"{entry['cells'][f'group{g}']:7.2f}" for g in range(4))
        print(f"{load:8} {window['start_ns']:>6}-{window['end_ns']:<6} {entry['cells']['top']:8.2f} "
              f"{groups} {entry['cell_mw']:8.2f} {entry['sram_mw']:8.2f} {entry['total_mw']:8.2f}")
        if entry["sram_unknown"] > 0.01:
            print(f"FAIL {load}: an SRAM enable is unknown for {100 * entry['sram_unknown']:.1f}% of the window")
            failed += 1
        if entry["window"].get("bench") != "BENCH PASS":
            print(f"note {load}: the bench failed on the netlists (see {load}/window.log)")
        if load == "idle" and entry["sram_enabled"] > 0.0:
            print(f"FAIL idle: an SRAM is enabled for {100 * entry['sram_enabled']:.2f}% of the window")
            failed += 1
    busy = full["window"]["netlist"].get("edge_busy_pct")
    if busy is not None and busy < 100:
        print(f"note: lane 0 was busy {busy}% of the full-load window, so this run is short of full load")

    for load in arguments.loads:
        entry = figures[load]
        share = 100.0 * entry["total_mw"] / full["total_mw"]
        verdict = "pass" if share <= LIMITS[load] else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict} {load}: {entry['total_mw']:.2f} mW is {share:.1f}% of full load "
              f"{full['total_mw']:.2f} mW (limit {LIMITS[load]:.0f}%)")
        if load == "idle":
            cell_share = 100.0 * entry["cell_mw"] / full["cell_mw"]
            aim = "within" if cell_share <= IDLE_CELL_AIM else "above"
            print(f"note idle: {entry['cell_mw']:.2f} mW is {cell_share:.1f}% of full-load cell power "
                  f"{full['cell_mw']:.2f} mW, {aim} the {IDLE_CELL_AIM:.0f}% aim")

    with open(os.path.join(arguments.folder, f"figures_{'_'.join(arguments.loads)}.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
