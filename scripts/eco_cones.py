#!/usr/bin/env python3
# Usage: eco_cones.py OLD_GENERIC.json OLD_SYNTH.v NEW_GENERIC.json NEW_SYNTH.v PREFIX OUT.tcl
#
# Finds the registers whose next-state logic differs between two versions of
# the RTL and writes, as Tcl data for the ECO stage, the cells of the new
# synthesized netlist that feed them. ABC maps the whole design afresh, so two
# mapped netlists differ far beyond a change. The comparison is made on the
# generic gates before mapping instead, where unchanged logic keeps its
# structure. A register's output there carries the names of every port that
# it drives as well, so the register is known by the name that synthesis gave
# its flop, without Yosys's cell-type suffix, which changes when a register
# loses its reset.
import glob
import hashlib
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SYMMETRIC = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def read_directions():
    directions = {}
    paths = glob.glob(os.path.join(PLATFORM, "asap7sc7p5t_28_*_1x_*.lef"))
    paths.append(os.path.join(PLATFORM, "fakeram7_256x32.lef"))
    for path in sorted(paths):
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
    if not directions:
        sys.exit(f"ECO CONES FAIL: no cell LEF under {PLATFORM}")
    return directions


def clean(reference):
    reference = reference.strip()
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$", reference)
    if not match:
        return reference
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    return name + (match.group(2) or "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", text, re.M):
        name = clean(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    cell_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
    for match in cell_pattern.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            connection = pin.group(2)
            if connection.startswith("{"):
                bits = [clean(bit) for bit in connection.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif connection:
                pins[pin.group(1)] = clean(connection)
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"ECO CONES FAIL: {path} has assign statements, which this script does not follow")
    return inputs, cells


class Design:
    def __init__(self, path, directions):
        self.inputs, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"ECO CONES FAIL: no LEF for {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if STATE.match(master):
                self.registers[SUFFIX.sub("", name)] = name

    def leaf(self, net):
        if re.match(r"^\d+'[bh][01]$", net):
            return ("constant", net[-1])
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"ECO CONES FAIL: net {net} has no driver")
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if STATE.match(master):
            return ("register", SUFFIX.sub("", cell), pin)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf:
            value = repr(leaf)
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            parts = [master, pin]
            for input_pin in sorted(pins):
                if self.directions[master].get(input_pin) == "INPUT":
                    parts.append(input_pin + "=" + self.signature(pins[input_pin]))
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    def register_inputs(self, base):
        name = self.registers[base]
        master, pins = self.cells[name]
        directions = self.directions.get(master, {})
        return {pin: net for pin, net in pins.items() if directions.get(pin, "INPUT") == "INPUT"}

    def cone(self, net, cells):
        if self.leaf(net):
            return
        cell = self.driver[net][0]
        if cell in cells:
            return
        cells.add(cell)
        master, pins = self.cells[cell]
        for pin, input_net in pins.items():
            if self.directions[master].get(pin) == "INPUT":
                self.cone(input_net, cells)


class Generic:
    """A flattened netlist of Yosys's generic gates, from write_json."""

    def __init__(self, path, flops):
        self.flops = flops
        module = json.load(open(path))["modules"]["jalousie_tfu"]
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            single = len(net["bits"]) == 1
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name if single else f"{name}[{offset + index}]")
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.cells = module["cells"]
        self.driver = {}
        self.registers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port, index)
            if self.is_state(cell):
                for key in self.register_names(name, cell):
                    self.registers[key] = name
        self.memo = {}

    @staticmethod
    def is_state(cell):
        kind = cell["type"]
        return kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR")) or not kind.startswith("$")

    def register_names(self, name, cell):
        if not cell["type"].startswith("$"):
            return [name]
        return self.names.get(cell["connections"]["Q"][0], [name])

    def key(self, name):
        names = [text for text in self.register_names(name, self.cells[name]) if text in self.flops]
        if len(names) != 1:
            sys.exit(f"ECO CONES FAIL: register {name} has {len(names)} flop names")
        return names[0]

    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        if isinstance(bit, str):
            value = "constant " + bit
        elif bit in self.inputs:
            value = "port " + self.inputs[bit]
        elif bit not in self.driver:
            value = "undriven"
        else:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if self.is_state(cell):
                value = f"register {self.key(name)} {port} {index}"
            else:
                directions = cell.get("port_directions", {})
                inputs = [(input_port, ",".join(self.signature(b) for b in cell["connections"][input_port]))
                          for input_port in sorted(cell["connections"]) if directions.get(input_port) == "input"]
                # The two inputs of a symmetric gate may come in either order
                if cell["type"] in SYMMETRIC:
                    inputs = [("", text) for text in sorted(text for _, text in inputs)]
                parts = [cell["type"], port, str(index)] + [f"{name}={text}" for name, text in inputs]
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = value
        return value

    def clock_signature(self, name):
        connections = self.cells[name]["connections"]
        return ",".join(self.signature(b) for b in connections.get("C", connections.get("CLK", [])))

    def register_signature(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        parts = [cell["type"]]
        for port in sorted(cell["connections"]):
            if directions.get(port) == "input":
                parts.append(port + "=" + ",".join(self.signature(b) for b in cell["connections"][port]))
        return "|".join(parts)


def tcl_word(text):
    return "{" + text + "}"


def main():
    old_generic, old_path, new_generic, new_path, prefix, out_path = sys.argv[1:7]
    sys.setrecursionlimit(1000000)
    directions = read_directions()
    new = Design(new_path, directions)
    old = Generic(old_generic, set(Design(old_path, directions).registers))
    generic = Generic(new_generic, set(new.registers))

    # CHANGED REGISTERS
    changed = {}
    added = []
    old_by_key = {old.key(cell): cell for cell in set(old.registers.values())}
    for cell in sorted(set(generic.registers.values())):
        base = generic.key(cell)
        match = old_by_key.get(base)
        if match and generic.register_signature(cell) == old.register_signature(match):
            continue
        pins = sorted(new.register_inputs(base))
        if not match:
            added.append(base)
        elif generic.clock_signature(cell) == old.clock_signature(match):
            pins = [pin for pin in pins if pin not in ("CLK", "clk")]
        changed[base] = pins
    kept = {generic.key(cell) for cell in set(generic.registers.values())}
    removed = sorted(set(old_by_key) - kept)

    cells = set()
    for base, pins in changed.items():
        inputs = new.register_inputs(base)
        for pin in pins:
            new.cone(inputs[pin], cells)

    nets = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf:
            return " ".join(leaf)
        if net not in nets:
            nets[net] = f"{prefix}_net_{len(nets)}"
        return "net " + nets[net]

    with open(out_path, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {os.path.basename(new_path)}\n")
        out.write("set eco_registers {\n")
        for base in sorted(changed):
            name = new.registers[base]
            master, pins = new.cells[name]
            inputs = new.register_inputs(base)
            connections = " ".join(f"{pin} {tcl_word(reference(inputs[pin]))}" for pin in changed[base])
            outputs = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(pins.items())
                               if directions.get(master, {}).get(pin) == "OUTPUT")
            state = "new" if base in added else "changed"
            out.write(f"  {{{tcl_word(base)} {tcl_word(name)} {state} {master} {{{connections}}} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(cells):
            master, pins = new.cells[cell]
            connections = " ".join(f"{pin} {tcl_word(reference(net))}" for pin, net in sorted(pins.items()))
            safe = re.sub(r"[^A-Za-z0-9_]", "_", cell).strip("_")
            out.write(f"  {{{prefix}_{safe} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {" + " ".join(tcl_word(base) for base in removed) + "}\n")

    print(f"ECO cones: {len(changed)} registers changed or added ({len(added)} added: {' '.join(added)}), "
          f"{len(removed)} removed, {len(cells)} cells to copy, {len(nets)} new nets")
    for base in sorted(changed):
        print(f"  {base}: {' '.join(changed[base])}")


if __name__ == "__main__":
    main()
