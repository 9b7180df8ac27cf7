#!/usr/bin/env python3
"""Search the global buffer's data for the highest weighted switching activity.

The search is the genetic algorithm of "ALPS: A Peak Power Estimation Tool for
Sequential Circuits" (Corno, Rebaudengo, Sonza Reorda, Violante), with the data
of the global buffer as its individuals. Every state is reached from reset
through the ports, so no individual has to be moved onto a reachable state.
"""
import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time

import netlist
from saif_pins import read_saif

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = 4
GENOME_BITS = 64
PACKAGE_PATTERNS = {0: "random", 1: "checker", 2: "alternate", 3: "address", 4: "zero"}

# Wire estimate by fanout: length in um, times the platform's signal wire capacitance
WIRE_UM_BASE = 3.0
WIRE_UM_PER_FANOUT = 2.0
WIRE_FF_PER_UM = 0.173
BENCH = ["tb/tle_tb_pkg.sv", "tb/tle_tb_axi_slave.sv", "tb/tle_tb_ring_master.sv",
         "tb/tle_tb_scoreboard.sv", "tb/power/tle_power_tb.sv"]


def liberty_caps(paths):
    """Input pin capacitance in fF of every cell, as {cell: {pin: fF}}."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = 1.0
        match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if match:
            unit = float(match.group(1)) * {"ff": 1.0, "pf": 1000.0}[match.group(2).lower()]
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            line = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                caps.setdefault(cell, {})
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                direction = None
                continue
            found = re.match(r"direction\s*:\s*(\w+)", line)
            if found:
                direction = found.group(1)
                continue
            found = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", line)
            if found and cell and pin and direction == "input" and pin not in caps[cell]:
                caps[cell][pin] = float(found.group(1)) * unit
    return caps


def net_capacitance(module, caps):
    """Capacitance of every net of a module in fF: load pins plus a wire by fanout."""
    loads = {}
    for instance in module.instances.values():
        cell_caps = caps.get(instance.cell, {})
        for pin, nets in instance.pins.items():
            if pin not in cell_caps:
                continue
            for net in nets:
                if net in ("0", "1"):
                    continue
                count, farads = loads.get(net, (0, 0.0))
                loads[net] = (count + 1, farads + cell_caps[pin])
    return {net: farads + WIRE_FF_PER_UM * (WIRE_UM_BASE + WIRE_UM_PER_FANOUT * count)
            for net, (count, farads) in loads.items()}


class Scorer:
    def __init__(self, arguments, capacitance):
        self.arguments = arguments
        self.capacitance = capacitance
        self.sim = shlex.split(arguments.sim)
        self.start_ns = None
        self.cycles = None
        self.runs = 0

    def command(self, files, plusargs, saif=None):
        words = self.sim + shlex.split(self.arguments.sources.format(files=files, top="tle_power_tb"))
        if saif:
            words += shlex.split(self.arguments.activity.format(saif=saif, scope="tle_power_tb.dut",
                                                                 start_ps=self.start_ns * 1000))
        return words + plusargs + [f"+tiles={self.arguments.tiles}", "+load=full"]

    def files(self, folder):
        path = os.path.join(folder, "netlist.f")
        with open(path, "w") as handle:
            handle.write("\n".join(["-f " + self.arguments.cells] + self.arguments.netlists
                                   + ["-Irtl", "-Itb"] + BENCH) + "\n")
        return path

    def window(self):
        """The window does not depend on the data, so one run finds it."""
        files = self.files(self.arguments.out)
        log = os.path.join(self.arguments.out, "window.log")
        with open(log, "w") as handle:
            subprocess.run(self.command(files, []), stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        found = dict(re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M))
        if "power_start_ns" not in found:
            raise RuntimeError("it printed no window")
        self.start_ns = int(found["power_start_ns"])
        self.cycles = int(found["cycles"])

    def score(self, name, plusargs):
        folder = os.path.join(self.arguments.out, "runs", name)
        os.makedirs(folder, exist_ok=True)
        files = self.files(folder)
        saif = os.path.join(folder, "activity.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(folder, "netlist.log")
        with open(log, "w") as handle:
            subprocess.run(self.command(files, plusargs, saif), stdout=handle, stderr=subprocess.STDOUT)
        if not os.path.exists(saif):
            raise RuntimeError(f"{name}: no activity written, see {log}")
        _, scopes = read_saif(saif)
        total = 0.0
        toggles = 0
        known = 0
        listed = 0
        for scope, nets in scopes.items():
            level = "group" if re.search(r"/u_group\d$", scope) else "top"
            capacitance = self.capacitance[level]
            for net, (_, _, _, count) in nets.items():
                listed += 1
                if net in capacitance:
                    known += 1
                    total += capacitance[net] * count
                    toggles += count
        os.remove(saif)

        # Nets with no capacitance mean the netlists given are not the ones simulated
        if known < 0.9 * listed:
            raise RuntimeError(f"{name}: only {known} of {listed} simulated nets are in the netlists")
        return {"wsa_pf_per_cycle": total / 1000.0 / self.cycles, "toggles_per_cycle": toggles / self.cycles}


def genome_text(genome):
    return f"{genome:016x}"


def crossover(first, second, rng):
    """Uniform crossover: each bit swapped with probability 0.5."""
    mask = rng.getrandbits(GENOME_BITS)
    return (first & ~mask) | (second & mask), (second & ~mask) | (first & mask)


def mutate(genome, rng, bits):
    for _ in range(bits):
        genome ^= 1 << rng.randrange(GENOME_BITS)
    return genome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--cells", required=True, help="file list of the cell and SRAM models")
    parser.add_argument("--netlists", nargs=2, required=True, help="top and partition netlists")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--population", type=int, default=8)
    parser.add_argument("--generations", type=int, default=5)
    parser.add_argument("--elite", type=int, default=2)
    parser.add_argument("--mutation-bits", type=int, default=2)
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--start", nargs="*", default=[], help="genomes placed in the first generation")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    began = time.time()

    caps = liberty_caps(arguments.liberty)
    modules = {}
    for path, name in zip(arguments.netlists, ("duranta_tle", "tle_lane_group")):
        modules[name] = netlist.read(path).get(name)
        if modules[name] is None:
            print(f"FAIL wsa: {path} holds no module {name}")
            return 1
    scorer = Scorer(arguments, {"top": net_capacitance(modules["duranta_tle"], caps),
                                "group": net_capacitance(modules["tle_lane_group"], caps)})
    try:
        scorer.window()
    except RuntimeError as error:
        print(f"FAIL wsa: the run for the window failed: {error}, see {arguments.out}/window.log")
        return 1
    print(f"wsa: window of {scorer.cycles} cycles from {scorer.start_ns} ns, {arguments.tiles} tiles")

    records = []
    scored = {}

    def evaluate(batch):
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(scorer.score, name, plusargs): (name, plusargs, kind)
                       for name, plusargs, kind in batch}
            for future in concurrent.futures.as_completed(futures):
                name, plusargs, kind = futures[future]
                result = future.result()
                result.update({"name": name, "plusargs": " ".join(plusargs), "kind": kind})
                records.append(result)
                scored[name] = result["wsa_pf_per_cycle"]
                print(f"wsa: {name:22} {result['wsa_pf_per_cycle']:9.3f} pF/cycle")

    try:
        search(arguments, scorer, evaluate, records, scored, began)
    except RuntimeError as error:
        print(f"FAIL wsa: {error}")
        return 1
    return 0


def search(arguments, scorer, evaluate, records, scored, began):
    # The package's patterns, for reference
    evaluate([(f"pattern{number}", [f"+pattern={number}"], PACKAGE_PATTERNS[number])
              for number in PACKAGE_PATTERNS])

    # Genetic search
    rng = random.Random(arguments.seed)
    population = [int(genome, 16) for genome in arguments.start][:arguments.population]
    population += [rng.getrandbits(GENOME_BITS) for _ in range(arguments.population - len(population))]
    history = []
    for generation in range(arguments.generations + 1):
        fresh = sorted({genome for genome in population if f"genome{genome_text(genome)}" not in scored})
        evaluate([(f"genome{genome_text(genome)}", [f"+genome={genome_text(genome)}"], f"generation {generation}")
                  for genome in fresh])
        population.sort(key=lambda genome: -scored[f"genome{genome_text(genome)}"])
        best = scored[f"genome{genome_text(population[0])}"]
        history.append({"generation": generation, "best": best, "best_genome": genome_text(population[0]),
                        "mean": sum(scored[f"genome{genome_text(g)}"] for g in population) / len(population)})
        print(f"wsa: generation {generation}: best {best:.3f} pF/cycle ({genome_text(population[0])})")
        if generation == arguments.generations:
            break

        # Elitism, then tournaments of two, uniform crossover and a few flipped bits
        def pick():
            first, second = rng.sample(population, 2)
            better = scored[f"genome{genome_text(first)}"] >= scored[f"genome{genome_text(second)}"]
            return first if better else second
        children = population[:arguments.elite]
        while len(children) < arguments.population:
            for child in crossover(pick(), pick(), rng):
                if len(children) < arguments.population:
                    children.append(mutate(child, rng, arguments.mutation_bits))
        population = children

    best_genome = population[0]
    patterns = sorted((record for record in records if record["name"].startswith("pattern")),
                      key=lambda record: -record["wsa_pf_per_cycle"])
    digests = {}
    for path in arguments.netlists:
        with open(path, "rb") as handle:
            digests[path] = hashlib.sha256(handle.read()).hexdigest()[:16]
    summary = {"seed": arguments.seed, "start": arguments.start, "population": arguments.population,
               "generations": arguments.generations, "elite": arguments.elite,
               "mutation_bits": arguments.mutation_bits, "tiles": arguments.tiles,
               "window_cycles": scorer.cycles, "window_start_ns": scorer.start_ns,
               "netlists": digests, "wire_estimate_um": [WIRE_UM_BASE, WIRE_UM_PER_FANOUT],
               "wire_ff_per_um": WIRE_FF_PER_UM, "seconds": round(time.time() - began),
               "best_genome": genome_text(best_genome),
               "best_genome_wsa": scored[f"genome{genome_text(best_genome)}"],
               "best_pattern": patterns[0]["name"], "best_pattern_wsa": patterns[0]["wsa_pf_per_cycle"],
               "history": history, "records": sorted(records, key=lambda record: -record["wsa_pf_per_cycle"])}
    with open(os.path.join(arguments.out, "wsa_search.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"wsa: best package pattern {patterns[0]['name']} ({patterns[0]['kind']}) "
          f"{patterns[0]['wsa_pf_per_cycle']:.3f} pF/cycle")
    print(f"wsa: best genome {genome_text(best_genome)} {summary['best_genome_wsa']:.3f} pF/cycle, "
          f"{len(records)} simulations in {summary['seconds']} s")


if __name__ == "__main__":
    sys.exit(main())
