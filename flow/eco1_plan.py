#!/usr/bin/env python3
"""Netlist side of a functional ECO: the input cones of the registers that
the patched synthesis changed, written as database edits on the start.

Registers are matched by name. A register is changed when it is new, or when
the set of registers, ports and constants that its input cone starts from
differs between the start and the patched synthesis. Each changed register's
cone is copied from the patched synthesis; the start's old cones are swept by
the layout script once nothing reads them."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)x")
BUFFER = re.compile(r"^(BUF|HB)")
SYNTH_NAME = re.compile(r"(^|/)_\d+_$")


def lef_pins(paths):
    """Pin directions and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


class Design:
    """A flat netlist with drivers and loads by net."""

    def __init__(self, path, top, masters):
        modules = netlist.read(path)
        if top not in modules:
            raise SystemExit(f"eco plan: {path} has no module {top}")
        self.module = modules[top]
        self.masters = masters
        self.inputs = set(self.module.port_bits("input"))
        self.outputs = set(self.module.port_bits("output"))
        unknown = sorted({i.cell for i in self.module.instances.values() if i.cell not in masters})
        if unknown:
            raise SystemExit(f"eco plan: no LEF for {', '.join(unknown[:5])}")
        self.connections = netlist.Connectivity(self.module, self.outputs_of)
        for left, right in self.module.assigns:
            raise SystemExit(f"eco plan: {path} has an assign ({left} = {right}), which the plan does not follow")

    def outputs_of(self, cell):
        """Output pins, with a bus's base name for its bits."""
        pins = set()
        for pin, direction in self.masters[cell]["pins"].items():
            if direction == "OUTPUT":
                pins.add(pin)
                pins.add(re.sub(r"\[\d+\]$", "", pin))
        return pins

    def cell(self, instance):
        return self.module.instances[instance].cell

    def is_leaf_cell(self, cell):
        return bool(SEQUENTIAL.match(cell)) or self.masters[cell]["class"] == "BLOCK"

    def pin_net(self, instance, pin, bit=0):
        nets = self.module.instances[instance].pins.get(pin, [])
        if bit >= len(nets):
            return None
        return nets[len(nets) - 1 - bit]

    def data_pins(self, instance):
        """Inputs of a register that its next state depends on."""
        cell = self.cell(instance)
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            return ["D"]
        raise SystemExit(f"eco plan: register {instance} ({cell}) is of no supported kind")

    def registers(self):
        return {name for name, inst in self.module.instances.items()
                if SCAN_FLOP.match(inst.cell) or PLAIN_FLOP.match(inst.cell)}

    def cone(self, nets):
        """Cells behind the nets up to registers, blocks, ports and ties; with its leaves."""
        cells = set()
        leaves = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("0", "1"):
                leaves.add(("const", net))
                continue
            if net in self.inputs:
                leaves.add(("port", net))
                continue
            driver = self.connections.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco plan: net {net} has no driver")
            instance, pin, bit = driver
            cell = self.cell(instance)
            if self.is_leaf_cell(cell):
                leaves.add(("pin", instance, pin, bit))
                continue
            if TIE.match(cell):
                leaves.add(("const", "1" if cell.startswith("TIEHI") else "0"))
                cells.add(instance)
                continue
            cells.add(instance)
            for input_pin, input_nets in self.module.instances[instance].pins.items():
                if input_pin not in self.outputs_of(cell):
                    pending.extend(input_nets)
        return cells, leaves


SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d_ASAP7_75t_")


def scan_twin(cell):
    match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        raise SystemExit(f"eco plan: no scan twin for {cell}")
    edge, size, vt = match.groups()
    return f"SDF{edge}x{size}_ASAP7_75t_{vt}"


def start_leaves(start, register):
    """Leaves of a start register's cone, through the layout's buffers and hold cells."""
    _, leaves = start.cone([start.pin_net(register, "D")])
    return leaves


def tcl_name(name):
    if re.search(r"[{}\s]", name):
        raise SystemExit(f"eco plan: cannot quote the name {name}")
    return "{" + name + "}"


def database_name(name):
    """An instance name as the layout's database keeps it: brackets that are
    part of a name, not a bus index, are escaped (the start's registers read
    u_ring_node/read_hold\\[0\\]$_DFFE_PP_ there), and sign-off's timer
    matches parasitics to instances only in that form."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="flat netlist of the start database")
    parser.add_argument("--patched", required=True, help="flat netlist of the patched synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = lef_pins(args.lef)
    start = Design(args.start, args.top, masters)
    patched = Design(args.patched, args.top, masters)

    start_registers = start.registers()
    patched_registers = patched.registers()
    removed = sorted(start_registers - patched_registers)
    if removed:
        raise SystemExit(f"eco plan: the patch removes registers ({', '.join(removed[:5])}), "
                         "which this ECO does not do")
    for name in sorted(start_registers & patched_registers):
        if start.cell(name)[:4] != scan_twin(patched.cell(name))[:4] and not PLAIN_FLOP.match(start.cell(name)):
            raise SystemExit(f"eco plan: register {name} changed its kind")

    # Outputs, blocks' and macros' inputs must keep their cones
    new_registers = sorted(patched_registers - start_registers)
    changed = []
    for name in sorted(start_registers & patched_registers):
        before = start_leaves(start, name)
        after = patched.cone([patched.pin_net(name, "D")])[1]
        if before != after:
            changed.append(name)
    for port in sorted(patched.outputs):
        if port.startswith("scan_out"):
            continue
        before = start.cone([port])[1]
        after = patched.cone([port])[1]
        if before != after:
            raise SystemExit(f"eco plan: output {port} changes its cone, which this ECO does not do")

    targets = new_registers + changed
    cone_cells = set()
    for name in targets:
        cells, leaves = patched.cone([patched.pin_net(name, "D")])
        cone_cells |= cells
        for leaf in leaves:
            if leaf[0] == "pin" and leaf[1] not in start.module.instances and leaf[1] not in new_registers:
                raise SystemExit(f"eco plan: {name} reads {leaf[1]}, which the start does not have")

    # Nets of the copy: cone outputs and new registers' outputs are new,
    # everything else is the start's net at the same register, block or port
    def port_side(net):
        loads = start.connections.loads.get(net, [])
        if len(loads) == 1 and BUFFER.match(start.cell(loads[0][0])):
            return start.pin_net(loads[0][0], "Y")
        return net

    new_nets = {}
    instance_names = {}
    ties = {}
    lines = ["# Database edits of the ECO, written by flow/eco1_plan.py", "set block [ord::get_db_block]"]
    counter = 0

    def new_net(net):
        nonlocal counter
        if net not in new_nets:
            counter += 1
            new_nets[net] = f"{args.prefix}_net_{counter}"
            lines.append(f"eco_net {new_nets[net]}")
        return new_nets[net]

    def start_net(net):
        """The start's name for a net that the copy reads."""
        if net in ("0", "1"):
            if net not in ties:
                ties[net] = f"{args.prefix}_tie{'hi' if net == '1' else 'lo'}"
                lines.append(f"eco_inst {'TIEHIx1' if net == '1' else 'TIELOx1'}_ASAP7_75t_R {ties[net]}")
                lines.append(f"eco_net {ties[net]}_net")
                lines.append(f"eco_connect {ties[net]} {'H' if net == '1' else 'L'} {ties[net]}_net")
            return f"{ties[net]}_net"
        if net in patched.inputs:
            return port_side(net)
        instance, pin, bit = patched.connections.driver[net]
        if instance in new_registers or instance in cone_cells:
            return new_net(net)
        start_net_name = start.pin_net(instance, pin, bit)
        if start_net_name is None:
            raise SystemExit(f"eco plan: {instance}/{pin} drives nothing in the start")
        return start_net_name

    # New registers
    lines.append("# new registers, as scan flops")
    for name in new_registers:
        lines.append(f"eco_inst {scan_twin(patched.cell(name))} {tcl_name(database_name(name))}")
        instance_names[name] = database_name(name)
    # Cone cells; named instances of the RTL keep their names
    lines.append("# cone cells")
    for index, name in enumerate(sorted(cone_cells)):
        cell = patched.cell(name)
        copy = name if not SYNTH_NAME.search(name) else f"{args.prefix}_{index}"
        if copy in start.module.instances:
            copy = f"{args.prefix}_{index}"
        copy = database_name(copy)
        instance_names[name] = copy
        lines.append(f"eco_inst {cell} {tcl_name(copy)}")
    # Connections of the copy
    lines.append("# connections")
    for name in sorted(cone_cells) + new_registers:
        cell = patched.cell(name)
        for pin, nets in patched.module.instances[name].pins.items():
            if len(nets) != 1:
                raise SystemExit(f"eco plan: {name}/{pin} is a bus")
            net = nets[0]
            if name in new_registers and pin not in ("D", "QN"):
                continue
            if pin in patched.outputs_of(cell):
                target = new_net(net)
            else:
                target = start_net(net)
            lines.append(f"eco_connect {tcl_name(instance_names[name])} {pin} {tcl_name(target)}")
    # Changed registers take their new cones
    lines.append("# changed registers")
    for name in changed:
        target = start_net(patched.pin_net(name, "D"))
        lines.append(f"eco_reconnect {tcl_name(name)} D {tcl_name(target)}")
    lines.append("# new flops to clock, enable and chain")
    lines.append("set eco_new_flops [list " + " ".join(tcl_name(database_name(n)) for n in new_registers) + "]")
    lines.append("set eco_changed_flops [list " + " ".join(tcl_name(n) for n in changed) + "]")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    cells_by_master = {}
    for name in cone_cells:
        cells_by_master[patched.cell(name)] = cells_by_master.get(patched.cell(name), 0) + 1
    report = [
        f"eco plan: {len(new_registers)} new registers, {len(changed)} changed registers, "
        f"{len(cone_cells)} cone cells, {len(new_nets)} new nets, {len(ties)} tie cells",
        "new registers:",
        *[f"  {name} {patched.cell(name)}" for name in new_registers],
        "changed registers:",
        *[f"  {name}" for name in changed],
        "cone cells by master:",
        *[f"  {cell} {count}" for cell, count in sorted(cells_by_master.items())],
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print(report[0])


if __name__ == "__main__":
    main()
