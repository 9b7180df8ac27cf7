#!/usr/bin/env python3
"""Trace the scan chains of a level's netlist and write the shift testbench."""
import argparse
import json
import re
import sys

import netlist

MAX_LENGTH = 1000
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SPARE = re.compile(r"^spare_")


class Level:
    """One module with its connectivity, and the chains of the blocks it instantiates."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.connections = netlist.Connectivity(module, self.outputs_of)
        self.inputs = set(module.port_bits("input"))
        self.outputs = set(module.port_bits("output"))

    def outputs_of(self, cell):
        if cell in self.blocks:
            return {port for port, direction in self.blocks[cell]["module"].direction.items()
                    if direction == "output"}
        return netlist.OUTPUT_PINS

    def pin_net(self, instance, pin, bit=0):
        nets = self.module.instances[instance].pins.get(pin, [])
        if bit >= len(nets):
            return None
        return nets[len(nets) - 1 - bit]

    def source(self, net, through_gates):
        """Input port behind a net through buffers and inverters, with the parity of the path."""
        parity = 0
        for _ in range(200):
            if net in self.inputs:
                return net, parity
            if net in ("0", "1"):
                return f"constant {net}", parity
            driver = self.connections.driver.get(net)
            if driver is None:
                return None, parity
            instance, pin, _ = driver
            if instance == "=":
                net = pin
                continue
            cell = self.module.instances[instance].cell
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(instance, "A")
                parity ^= 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                return f"{cell} {instance}", parity
        return None, parity

    def sinks(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for instance, pin, bit in self.connections.loads.get(net, []):
                if instance == "=":
                    pending.append((pin, parity))
                    continue
                cell = self.module.instances[instance].cell
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), parity ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif cell in self.blocks and pin == "scan_in":
                    found.append(("block", (instance, bit), parity))
        return found


def trace(level, problems):
    module = level.module
    chain_count = len(module.bits("scan_in"))
    chains = []
    on_chain = set()
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        clocks = set()
        enables_bad = 0
        members = []
        ended = None
        for _ in range(100000):
            found = level.sinks(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
                problems.append(f"chain {index}: after {length} flops the path reaches {what}")
                break
            kind, name, parity = found[0]
            inversions += parity
            if kind == "port":
                ended = name
                break
            if kind == "flop":
                if name in on_chain:
                    problems.append(f"chain {index}: {name} is reached twice")
                    break
                on_chain.add(name)
                members.append(name)
                length += 1
                inversions += 1
                clock, clock_parity = level.source(level.pin_net(name, "CLK"), True)
                clocks.add(clock if clock_parity == 0 else f"~{clock}")
                enable, enable_parity = level.source(level.pin_net(name, "SE"), False)
                if enable != "scan_en" or enable_parity:
                    enables_bad += 1
                net = level.pin_net(name, "QN")
            else:
                instance, bit = name
                cell = module.instances[instance].cell
                inner = level.blocks[cell]["chains"][bit]
                length += inner["length"]
                inversions += inner["inversions"]
                clock_net = level.pin_net(instance, inner["clock"])
                clock, clock_parity = level.source(clock_net, True)
                clocks.add(clock if clock_parity == 0 else f"~{clock}")
                enable, enable_parity = level.source(level.pin_net(instance, "scan_en"), False)
                if enable != "scan_en" or enable_parity:
                    enables_bad += 1
                members.append(f"{instance}:{bit}")
                net = level.pin_net(instance, "scan_out", bit)
        if ended is not None and ended != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ended}")
        if length > MAX_LENGTH:
            problems.append(f"chain {index} holds {length} flops, over {MAX_LENGTH}")
        if length == 0:
            problems.append(f"chain {index} holds no flops")
        elif len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks: {', '.join(sorted(map(str, clocks)))}")
        if enables_bad:
            problems.append(f"chain {index}: {enables_bad} stages without scan_en on their enable")
        clock = "mixed" if len(clocks) > 1 else (next(iter(clocks)) if clocks else "none")
        chains.append({"index": index, "length": length, "inversions": inversions % 2,
                       "clock": clock, "complete": ended is not None, "members": members})
    return chains, on_chain


def check_cover(level, on_chain, exclusions, problems):
    scan_flops = 0
    spares = 0
    for name, instance in level.module.instances.items():
        if SCAN_FLOP.match(instance.cell) and SPARE.match(name):
            spares += 1
            continue
        if SCAN_FLOP.match(instance.cell):
            scan_flops += 1
            if name not in on_chain:
                problems.append(f"scan flop {name} is on no chain")
        elif PLAIN_FLOP.match(instance.cell):
            if not any(name.startswith(prefix + "/") for prefix in exclusions):
                problems.append(f"plain flop {name} outside the synchronizers")
        elif CLOCK_GATE.match(instance.cell):
            source, parity = level.source(level.pin_net(name, "SE"), False)
            if source != "test_mode" or parity:
                problems.append(f"clock gate {name} takes its test input from {source}")
    if spares:
        print(f"chains: {spares} spare scan flops (spare_*) left out, since spare cells are on no chain "
              f"until an ECO puts them to use")
    return scan_flops


def write_bench(path, module, chains, shift_slots):
    """Shift testbench: test_mode and scan_en high, both clocks at 10 ns."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(f"1'b{chain['inversions']}" for chain in chains)
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "clk": "clk", "ring_clk": "ring_clk", "scan_in": "scan_in"}
    lines = []
    for port in module.ports:
        width = len(module.bits(port))
        if module.direction[port] == "input":
            value = held.get(port, f"{width}'d0")
        elif port == "scan_out":
            value = "scan_out"
        else:
            value = ""
        lines.append(f"        .{port}({value})")
    connections = ",\n".join(lines)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = {count};
    localparam int SLOTS = {shift_slots};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERTS [CHAINS] = '{{{inversions}}};

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    bit sent [CHAINS][SLOTS];
    int compared [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int failed = 0;
    int total_compared = 0;

    // Both clocks at the shift period, rising together
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    {module.name} dut (
{connections}
    );

    // A pseudo-random stream a chain, so that a delay off by one shows
    function automatic bit pattern_bit(int chain, int slot);
        logic [31:0] state;
        state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(slot) * 32'hC2B2_AE35);
        state = state ^ (state >> 15);
        state = state * 32'h2C1B_3C6D;
        state = state ^ (state >> 12);
        return state[7] ^ state[19];
    endfunction

    // Inputs change 2 ns after a rising edge, outputs are read 1 ns before the next
    initial begin
        #7;
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][slot] = pattern_bit(chain, slot);
                scan_in[chain] = sent[chain][slot];
            end
            #7;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (slot >= LENGTH[chain]) begin
                    compared[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown[chain]++;
                    else if (scan_out[chain] !== (sent[chain][slot - LENGTH[chain]] ^ INVERTS[chain]))
                        wrong[chain]++;
                end
            end
            #3;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
                     chain, LENGTH[chain], compared[chain], wrong[chain], unknown[chain]);
            total_compared += compared[chain];
            if (compared[chain] == 0 || wrong[chain] != 0 || unknown[chain] != 0)
                failed++;
        end
        if (failed != 0) begin
            $error("%0d of %0d chains failed to shift", failed, CHAINS);
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d bits compared after exactly their lengths",
                     CHAINS, total_compared);
        end
        $finish;
    end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def read_level(netlist_path, top, block_paths):
    blocks = {}
    for path in block_paths:
        block_modules = netlist.read(path)
        for name, block in block_modules.items():
            block_level = Level(block, {})
            problems = []
            chains, _ = trace(block_level, problems)
            if problems:
                raise SystemExit(f"block {name} has broken chains: {problems[0]}")
            blocks[name] = {"module": block, "chains": [
                {"length": chain["length"], "inversions": chain["inversions"],
                 "clock": chain["clock"]} for chain in chains]}
    modules = netlist.read(netlist_path)
    if top not in modules:
        raise SystemExit(f"{netlist_path} holds no module {top}")
    return Level(modules[top], blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--exclusions", help="instance prefixes that keep plain flops")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--report", help="chain table to write (JSON)")
    parser.add_argument("--margin", type=int, default=128, help="slots shifted past the longest chain")
    arguments = parser.parse_args()

    exclusions = []
    if arguments.exclusions:
        with open(arguments.exclusions) as handle:
            exclusions = [line.strip() for line in handle if line.strip()]

    level = read_level(arguments.netlist, arguments.top, arguments.block)
    problems = []
    chains, on_chain = trace(level, problems)
    scan_flops = check_cover(level, on_chain, exclusions, problems)

    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops on {chain['clock']}, "
              f"{'inverting' if chain['inversions'] else 'not inverting'}")
    lengths = [chain["length"] for chain in chains]
    clocks = {}
    for chain in chains:
        clocks[chain["clock"]] = clocks.get(chain["clock"], 0) + 1
    by_clock = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
    print(f"chains: {len(chains)} ({by_clock}), {sum(lengths)} flops ({scan_flops} scan flops at this level), "
          f"longest {max(lengths)}, shortest {min(lengths)}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            json.dump({"netlist": arguments.netlist, "chains": [
                {key: chain[key] for key in ("index", "length", "inversions", "clock")}
                for chain in chains], "problems": problems}, handle, indent=1)
    # A bench is written whenever every chain is whole, so the shift runs even beside other faults
    if arguments.bench and all(chain["complete"] for chain in chains):
        write_bench(arguments.bench, level.module, chains, max(lengths) + arguments.margin)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
