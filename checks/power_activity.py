#!/usr/bin/env python3
"""Simulate one power load on the netlists of both levels and write activity by pin."""
import argparse
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = 4

# Bench, plusargs and the names of the window figures of each load
LOADS = {
    "idle": ("tle_power_tb", ["+load=idle"], "power_start_ns", "power_end_ns"),
    "partial": ("tle_power_tb", ["+load=partial"], "power_start_ns", "power_end_ns"),
    "full": ("duranta_tle_tb", ["+test=workload"], "workload_start_ns", "workload_end_ns"),
}
BENCH_FILES = {
    "tle_power_tb": ["tb/tle_tb_pkg.sv", "tb/tle_tb_axi_slave.sv", "tb/tle_tb_ring_master.sv",
                     "tb/tle_tb_scoreboard.sv", "tb/power/tle_power_tb.sv"],
    "duranta_tle_tb": ["tb/tle_tb_pkg.sv", "tb/tle_tb_axi_slave.sv", "tb/tle_tb_ring_master.sv",
                       "tb/tle_tb_scoreboard.sv", "tb/duranta_tle_tb.sv"],
}


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def simulate(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def file_list(path, sources):
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", required=True, choices=sorted(LOADS))
    parser.add_argument("--out", required=True, help="folder of this load")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--sources", required=True, help="template with {files} and {top}")
    parser.add_argument("--activity", required=True, help="template with {saif}, {scope} and {start_ps}")
    parser.add_argument("--cells", required=True, help="file list of the cell and SRAM models")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--plusargs", default="", help="more plusargs, such as the pattern")
    arguments = parser.parse_args()

    bench, plusargs, start_name, end_name = LOADS[arguments.load]
    plusargs = plusargs + shlex.split(arguments.plusargs)
    os.makedirs(arguments.out, exist_ok=True)
    sim = shlex.split(arguments.sim)

    def sources(files, top):
        return shlex.split(arguments.sources.format(files=files, top=top))

    netlist_list = os.path.join(arguments.out, "netlist.f")
    file_list(netlist_list, ["-f " + arguments.cells, arguments.top_netlist, arguments.partition_netlist,
                             "-Irtl", "-Itb"] + BENCH_FILES[bench])

    # First run for the window
    log = os.path.join(arguments.out, "window.log")
    status, text = simulate(sim + sources(netlist_list, bench) + plusargs, log)
    window = figures(text)
    first_status = status
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS", text, re.M) and status == 0 else "BENCH FAIL"
    if start_name not in window or end_name not in window:
        print(f"power {arguments.load}: the first run gave no window (exit {status})")
        return 1
    start_ns, end_ns = window[start_name], window[end_name]

    # Activity over the window; the workload ends by its watchdog, counted in
    # cycles, a cycle after the window
    saif = os.path.join(arguments.out, "activity.saif")
    if os.path.exists(saif):
        os.remove(saif)
    period_ns = 1.0
    for plusarg in plusargs:
        if plusarg.startswith("+period_ns="):
            period_ns = float(plusarg.split("=", 1)[1])
    stop = [f"+watchdog={math.ceil(end_ns / period_ns) + 1}"] if bench == "duranta_tle_tb" else []
    activity = arguments.activity.format(saif=saif, scope=f"{bench}.dut", start_ps=start_ns * 1000)
    activity = shlex.split(activity)
    status, text = simulate(sim + sources(netlist_list, bench) + activity + plusargs + stop,
                            os.path.join(arguments.out, "netlist.log"))
    gates = figures(text)
    if not os.path.exists(saif):
        print(f"power {arguments.load}: the netlist run wrote no activity (exit {status})")
        return 1
    mismatched = [name for name in window if name in gates and gates[name] != window[name]]
    if gates.get(start_name) != start_ns or mismatched:
        print(f"power {arguments.load}: the two runs differ in {mismatched or [start_name]}")
        return 1

    # Activity by pin for each level and group
    runs = [("top", f"{bench}/dut", arguments.top_netlist, "duranta_tle")]
    runs += [(f"group{g}", f"{bench}/dut/u_group{g}", arguments.partition_netlist, "tle_lane_group")
             for g in range(GROUPS)]
    for name, scope, netlist_path, top in runs:
        result = subprocess.run([sys.executable, os.path.join(HERE, "saif_pins.py"), saif,
                                 "--netlist", netlist_path, "--top", top, "--scope", scope,
                                 "--out", os.path.join(arguments.out, f"{name}.saif"),
                                 "--srams", os.path.join(arguments.out, f"{name}_srams.json")])
        if result.returncode != 0:
            return 1

    summary = {"load": arguments.load, "plusargs": plusargs, "start_ns": start_ns, "end_ns": end_ns,
               "first": window, "netlist": gates, "first_exit": first_status, "bench": verdict,
               "netlist_exit": status,
               "netlists": {path: digest(path) for path in (arguments.top_netlist, arguments.partition_netlist)}}
    with open(os.path.join(arguments.out, "window.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    busy = gates.get("edge_busy_pct")
    print(f"power {arguments.load}: window {start_ns} to {end_ns} ns"
          + (f", lane 0 busy {busy}%" if busy is not None else "") + f", whole run {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
