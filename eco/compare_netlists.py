#!/usr/bin/env python3
# Netlist comparison for a functional ECO

import argparse
import glob
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
CONSTANT = re.compile(r"\d+'[bh]([0-9a-fA-F]+)")
PATTERNS = 1 << 14


def read_liberty(liberty_files):
    # Collect each cell's output pins and their functions
    outputs = defaultdict(dict)
    cell = pin = None
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].setdefault(pin, None)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and found:
                    outputs[cell][pin] = found.group(1)
    return outputs


def python_function(function):
    # Turn a Liberty function into a Python expression on bit-parallel integers
    if function is None:
        return None
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, function, "eval")


def read_netlist(path):
    # Read cells, ports and assignments of a flat structural netlist
    cells = {}
    ports = {}
    assigns = []
    name = None
    body = []
    with open(path) as text:
        for line in text:
            if name is None:
                found = PORT.match(line)
                if found:
                    width = re.match(r"\[(\d+):(\d+)\]", (found.group(2) or "").strip())
                    for port in found.group(3).split(","):
                        if width:
                            high, low = sorted((int(width.group(1)), int(width.group(2))), reverse=True)
                            for bit in range(low, high + 1):
                                ports[f"{port.strip()}[{bit}]"] = found.group(1)
                        else:
                            ports[port.strip()] = found.group(1)
                    continue
                found = ASSIGN.match(line)
                if found:
                    assigns.append((found.group(1), found.group(2)))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire"):
                    master, name = found.groups()
                    body = []
                continue
            body.append(line)
            if line.strip() == ");":
                pins = {pin: net.strip() for pin, net in CONNECTION.findall("".join(body))}
                cells[name.lstrip("\\")] = (master, pins)
                name = None
    return cells, ports, assigns


def is_state(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def leaf_value(label, seed):
    # Give a leaf the same random patterns in both netlists
    digest = hashlib.sha256(f"{seed}:{label}".encode()).digest()
    return random.Random(digest).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, library):
        self.cells, self.ports, assigns = read_netlist(path)
        self.library = library
        self.alias = dict(assigns)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in library:
                sys.exit(f"compare_netlists: FAIL, no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if net and pin in library[master]:
                    self.driver[net] = (name, pin)
        self.functions = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, self.resolve(net)) for pin, net in pins.items() if net and pin not in self.library[master]]

    def leaf(self, net):
        # Name a net that no gate drives: a port, a register or macro output, or a constant
        if net in self.driver:
            name, pin = self.driver[net]
            if is_state(self.cells[name][0]):
                return f"state:{name}:{pin}"
            return None
        if CONSTANT.fullmatch(net):
            return f"const:{int(CONSTANT.fullmatch(net).group(1), 16) & 1}"
        return f"port:{net}"

    def simulate(self, seed):
        # Evaluate every net on random patterns of the leaves
        mask = (1 << PATTERNS) - 1
        values = {}
        nets = set(self.driver)
        for _, pins in self.cells.values():
            nets.update(self.resolve(net) for net in pins.values() if net)
        for start in sorted(nets):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    if leaf.startswith("const:"):
                        values[net] = mask if leaf.endswith("1") else 0
                    else:
                        values[net] = leaf_value(leaf, seed)
                    stack.pop()
                    continue
                name, out_pin = self.driver[net]
                inputs = self.inputs(name)
                waiting = [other for _, other in inputs if other not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                master = self.cells[name][0]
                key = (master, out_pin)
                if key not in self.functions:
                    self.functions[key] = python_function(self.library[master][out_pin])
                code = self.functions[key]
                if code is None:
                    sys.exit(f"compare_netlists: FAIL, {master} pin {out_pin} has no function")
                scope = {pin: values[other] for pin, other in inputs}
                scope["MASK"] = mask
                values[net] = eval(code, {}, scope) & mask
                stack.pop()
        return values

    def endpoints(self):
        # Give every input of a register, clock gate or macro, and every output port, with its net
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_state(master):
                for pin, net in self.inputs(name):
                    points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port/{port}"] = self.resolve(port)
        return points

    def cone(self, nets):
        # Collect the gates in the fan-in of the nets, up to state and ports
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if is_state(self.cells[name][0]) or name in gates:
                continue
            gates.add(name)
            stack.extend(other for _, other in self.inputs(name))
        return gates


def reference(netlist, net):
    # Describe where the layout finds an old net: a gate's or register's output pin, a port or a constant
    leaf = netlist.leaf(net)
    if leaf is None:
        name, pin = netlist.driver[net]
        return {"kind": "gate", "instance": name, "pin": pin}
    kind, _, rest = leaf.partition(":")
    if kind == "state":
        name, pin = rest.rsplit(":", 1)
        return {"kind": "state", "instance": name, "pin": pin}
    if kind == "const":
        return {"kind": "const", "value": int(rest)}
    return {"kind": "port", "name": rest}


def tcl_reference(ref):
    # Write a reference as a Tcl list: kind, then instance and pin, port name or constant
    if ref["kind"] in ("gate", "state", "new"):
        return f"{{{ref['kind']} {{{ref['instance']}}} {ref['pin']}}}"
    if ref["kind"] == "port":
        return f"{{port {{{ref['name']}}}}}"
    return f"{{const {ref['value']}}}"


def write_tcl(path, plan):
    # Give the layout steps the plan as plain Tcl lists
    with open(path, "w") as out:
        out.write("# ECO plan written by eco/compare_netlists.py, do not edit\n")
        out.write(f"set eco_unit {{{plan['unit']}}}\n")
        out.write("set eco_add {\n")
        for gate in plan["add"]:
            inputs = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in gate["inputs"].items())
            out.write(f"  {{{{{gate['name']}}} {gate['master']} {{{' '.join(gate['outputs'])}}} {{{inputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_remove {\n")
        for name in plan["remove"]:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for item in plan["reconnect"]:
            out.write(f"  {{{{{item['instance']}}} {item['pin']} {tcl_reference(item['source'])}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--unit", required=True, help="instance prefix of the changed unit")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="ECO plan (JSON)")
    parser.add_argument("--tcl", required=True, help="the same plan as Tcl lists for the layout steps")
    args = parser.parse_args()

    liberty = sorted(set(path for pattern in args.liberty for path in glob.glob(pattern)))
    if not liberty:
        sys.exit("compare_netlists: FAIL, no Liberty file found")
    library = read_liberty(liberty)
    print(f"compare_netlists: {len(library)} cells in {len(liberty)} Liberty files")

    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    print(f"compare_netlists: {args.old} has {len(old.cells)} cells, {args.new} has {len(new.cells)}")

    # Registers, clock gates, macros and ports must be the same on both sides
    old_state = {name: master for name, (master, _) in old.cells.items() if is_state(master)}
    new_state = {name: master for name, (master, _) in new.cells.items() if is_state(master)}
    if set(old_state) != set(new_state):
        added = sorted(set(new_state) - set(old_state))[:10]
        removed = sorted(set(old_state) - set(new_state))[:10]
        sys.exit(f"compare_netlists: FAIL, registers differ (added {added}, removed {removed})")
    if old.ports != new.ports:
        sys.exit("compare_netlists: FAIL, ports differ")

    # Compare every endpoint by its value on the same random patterns
    print(f"compare_netlists: simulating both netlists on {PATTERNS} random patterns")
    old_values = old.simulate(1)
    new_values = new.simulate(1)
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(old_points) != set(new_points):
        sys.exit("compare_netlists: FAIL, the endpoints differ")
    changed = sorted(point for point in new_points
                     if new_values[new_points[point]] != old_values[old_points[point]])
    outside = [point for point in changed if not point.startswith(args.unit)]
    print(f"compare_netlists: {len(new_points)} endpoints, {len(changed)} with another function")
    for point in changed:
        print(f"compare_netlists:   changed {point}")
    if outside:
        sys.exit(f"compare_netlists: FAIL, {len(outside)} changed endpoints lie outside {args.unit}")
    if not changed:
        sys.exit("compare_netlists: FAIL, no endpoint changed")

    # Offer the old nets of the unit's cones for reuse, by value
    unit_nets = [net for point, net in old_points.items() if point.startswith(args.unit)]
    unit_gates = old.cone(unit_nets)
    by_value = {}
    for net, value in old_values.items():
        if net in old.driver and old.driver[net][0] in unit_gates:
            by_value.setdefault(value, net)
    for net, value in old_values.items():
        if old.leaf(net) is not None:
            by_value.setdefault(value, net)

    # Walk the new cones and add only the gates whose function the old netlist lacks
    references = {}
    order = []
    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in references:
            continue
        value = new_values[net]
        if value in by_value:
            references[net] = reference(old, by_value[value])
            continue
        if net not in new.driver or is_state(new.cells[new.driver[net][0]][0]):
            sys.exit(f"compare_netlists: FAIL, new leaf {net} has no old counterpart")
        name, out_pin = new.driver[net]
        references[net] = {"kind": "new", "instance": name, "pin": out_pin}
        order.append(name)
        stack.extend(other for _, other in new.inputs(name))

    added = []
    for name in order:
        master, pins = new.cells[name]
        added.append({
            "name": name,
            "master": master,
            "inputs": {pin: references[net] for pin, net in new.inputs(name)},
            "outputs": [pin for pin, net in pins.items() if net and pin in library[master]],
        })

    # Connect each changed endpoint to its new source
    reconnect = []
    for point in changed:
        name, pin = point.rsplit("/", 1)
        reconnect.append({"instance": name, "pin": pin, "source": references[new_points[point]]})

    # Remove the old gates that only the replaced cones used
    kept = old.cone([net for point, net in old_points.items() if point not in changed])
    reused = {ref["instance"] for ref in references.values() if ref["kind"] == "gate"}
    replaced = old.cone([old_points[point] for point in changed])
    removed = sorted(replaced - kept - reused)

    plan = {
        "unit": args.unit,
        "changed_endpoints": changed,
        "add": added,
        "remove": removed,
        "reconnect": reconnect,
    }
    with open(args.out, "w") as out:
        json.dump(plan, out, indent=1)
    write_tcl(args.tcl, plan)
    print(f"compare_netlists: {len(added)} cells to add, {len(removed)} to remove, "
          f"{len(reconnect)} endpoints to reconnect, written to {args.out}")
    for gate in added:
        print(f"compare_netlists:   add {gate['master']} {gate['name']}")
    for name in removed:
        print(f"compare_netlists:   remove {old.cells[name][0]} {name}")


if __name__ == "__main__":
    main()
