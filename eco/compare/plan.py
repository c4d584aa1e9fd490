#!/usr/bin/env python3
# Compare-tree plan for the sequencer's limit flags

import argparse
import glob
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from compare_netlists import is_state, python_function, read_liberty  # noqa: E402

PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLAG = re.compile(r"^u_sequencer\.counter_flag\[(\d+)\]\$")
COUNT = re.compile(r"^u_sequencer\.count\[(\d+)\]\$")
LIMIT = re.compile(r"^u_sequencer\.g_limit\[(\d+)\]\.stored\[(\d+)\]\$")
WIDTH = 32
PATTERNS = 4096


def fail(text):
    sys.exit(f"compare plan: FAIL, {text}")


def read_netlist(path):
    # Read the cells of a flat netlist as written by the layout flow
    text = Path(path).read_text()
    header = text.find(");")
    if not text.startswith("module") or header < 0:
        fail(f"{path} is not a flat netlist")
    ports = set()
    for found in PORT.finditer(text, header + 2):
        high, low, name = found.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    cells = {}
    for found in CELL.finditer(text, header + 2):
        master, name, body = found.groups()
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        cells[name.lstrip("\\")] = (master, dict(CONNECTION.findall(body)))
    if not ports:
        fail(f"{path} has no output port")
    return cells, ports


class Netlist:
    def __init__(self, cells, ports, library):
        self.cells = cells
        self.ports = ports
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = library.get(master)
            if outputs is None:
                if pins:
                    fail(f"no Liberty cell {master} for {name}")
                continue
            for pin, connection in pins.items():
                # A bus pin takes a concatenation, whose nets each get the pin
                for net in connection.strip("{}").split(","):
                    net = net.strip()
                    if not net:
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if net and pin in self.library[master]]

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if net and pin not in self.library[master]]

    def find(self, pattern):
        found = {}
        for name in self.cells:
            match = pattern.match(name)
            if match:
                found[tuple(int(group) for group in match.groups())] = name
        return found


def fanout_free_cone(netlist, roots, stops):
    # Collect the gates whose every load lies in the cone of the root nets
    cone = {netlist.driver[net][0] for net in roots}
    grown = True
    while grown:
        grown = False
        for name in list(cone):
            for _, net in netlist.inputs(name):
                if net not in netlist.driver:
                    continue
                source = netlist.driver[net][0]
                if source in cone or is_state(netlist.cells[source][0]):
                    continue
                loads = [load for output in netlist.outputs(source) for load, _ in netlist.loads[output]]
                if loads and all(load in cone or load in stops for load in loads):
                    cone.add(source)
                    grown = True
    return cone


class Unset(Exception):
    pass


class Simulator:
    # Evaluate nets on bit-parallel patterns through the library's functions
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = dict(values)
        self.mask = (1 << PATTERNS) - 1
        self.codes = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise Unset(f"net {current} is neither driven nor given")
            name, pin = self.netlist.driver[current]
            master = self.netlist.cells[name][0]
            if is_state(master):
                raise Unset(f"net {current} reaches register {name}, which the patterns do not set")
            inputs = self.netlist.inputs(name)
            waiting = [other for _, other in inputs if other not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.codes:
                self.codes[key] = python_function(self.netlist.library[master][pin])
            if self.codes[key] is None:
                fail(f"{master} pin {pin} has no function")
            scope = {other_pin: self.values[other] for other_pin, other in inputs}
            scope["MASK"] = self.mask
            self.values[current] = eval(self.codes[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def patterns(seed):
    # Draw count and limit pairs around equality, where a compare goes wrong
    draw = random.Random(seed)
    pairs = []
    for index in range(PATTERNS):
        limit = draw.getrandbits(WIDTH)
        kind = index % 4
        if kind == 0:
            count = draw.getrandbits(WIDTH)
        elif kind == 1:
            count = limit
        elif kind == 2:
            count = (limit + draw.choice((-1, 1))) % (1 << WIDTH)
        else:
            count = limit ^ (1 << draw.randrange(WIDTH))
        pairs.append((count, limit))
    return pairs


def bit_slices(values):
    slices = []
    for bit in range(WIDTH):
        word = 0
        for index, value in enumerate(values):
            word |= ((value >> bit) & 1) << index
        slices.append(word)
    return slices


class Tree:
    # Log-depth compare of count >= limit from true count bits and inverted limit bits
    # Leaves give active-low greater and greater-or-equal terms, levels alternate OAI21 and AOI21, and the
    # last level folds in the clear as an O2A1O1I, so the flag keeps its clear at the last stage.
    def __init__(self, flag, flavour):
        self.flag = flag
        self.flavour = flavour
        self.gates = []

    def gate(self, name, master, pins, output):
        full = f"f{self.flag}_{name}"
        self.gates.append({"name": full, "master": f"{master}_ASAP7_75t_{self.flavour}", "pins": pins,
                           "output": output or f"new:{full}"})
        return f"new:{full}"

    def build(self, count, limit, clear, d_net):
        # Leaves: greater (count 1, limit 0) and greater-or-equal of each bit, active low
        terms = []
        for bit in range(WIDTH):
            greater = self.gate(f"b{bit}_gt", "NAND2xp5", {"A": count[bit], "B": limit[bit]}, None)
            equal_or_greater = self.gate(f"b{bit}_ge", "NOR2xp33", {"A": count[bit], "B": limit[bit]}, None)
            terms.append((greater, equal_or_greater))
        level = 0
        while len(terms) > 1:
            level += 1
            low_active = level % 2 == 1
            last = len(terms) == 2
            merged = []
            for group in range(len(terms) // 2):
                low, high = terms[2 * group], terms[2 * group + 1]
                stem = f"l{level}_g{group}"
                if last:
                    self.gate(f"{stem}_ge", "O2A1O1Ixp5",
                              {"A1": high[1], "A2": low[1], "B": high[0], "C": clear}, d_net)
                    merged.append((None, None))
                    continue
                # Both flavours take the same pins: the high half's terms and the low half's term
                cell = "OAI21xp5" if low_active else "AOI21xp5"
                greater = self.gate(f"{stem}_gt", cell, {"A1": high[1], "A2": low[0], "B": high[0]}, None)
                equal_or_greater = self.gate(f"{stem}_ge", cell, {"A1": high[1], "A2": low[1], "B": high[0]}, None)
                merged.append((greater, equal_or_greater))
            terms = merged
        if level % 2 != 1:
            fail("the tree's last level must take active-low terms")
        self.levels = level
        self.prune()

    def prune(self):
        # Drop the greater terms that no level reads, down to the leaves
        while True:
            read = {net for gate in self.gates for net in gate["pins"].values()}
            unread = [gate for gate in self.gates if gate["output"].startswith("new:") and gate["output"] not in read]
            if not unread:
                return
            self.gates = [gate for gate in self.gates if gate not in unread]

    def simulate(self, library, values):
        # Evaluate the tree on the given leaf values
        mask = (1 << PATTERNS) - 1
        nets = dict(values)
        for gate in self.gates:
            outputs = library[gate["master"]]
            code = python_function(outputs["Y"])
            scope = {pin: nets[net] for pin, net in gate["pins"].items()}
            scope["MASK"] = mask
            nets[gate["output"]] = eval(code, {}, scope) & mask
        return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed start block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flavour", default="R", help="threshold flavour of the tree's cells")
    parser.add_argument("--tcl", required=True, help="plan for the layout steps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the library and the start netlist
    files = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not files:
        fail("no Liberty file found")
    library = read_liberty(files)
    netlist = Netlist(*read_netlist(args.netlist), library)
    print(f"compare plan: {len(netlist.cells)} cells in {args.netlist}")

    # Find the flag, count and limit registers by name
    flags = netlist.find(FLAG)
    counts = netlist.find(COUNT)
    limits = netlist.find(LIMIT)
    if len(flags) == 0 or len(counts) != WIDTH * len(flags) or len(limits) != WIDTH * len(flags):
        fail(f"found {len(flags)} flags, {len(counts)} count and {len(limits)} limit registers")
    report = []

    def note(text):
        print(f"compare plan: {text}")
        report.append(text)

    note(f"{len(flags)} limit flags, {len(counts)} count and {len(limits)} limit registers")

    def output_net(name):
        nets = netlist.outputs(name)
        if len(nets) != 1:
            fail(f"register {name} drives {len(nets)} nets")
        return nets[0]

    # Take the cone of every flag's D input whose loads all lie inside it
    d_nets = {index: netlist.cells[name][1]["D"] for (index,), name in flags.items()}
    flag_cells = set(flags.values())
    cone = fanout_free_cone(netlist, list(d_nets.values()), flag_cells)
    masters = defaultdict(int)
    for name in cone:
        masters[netlist.cells[name][0]] += 1
    note(f"old cone: {len(cone)} cells, " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # Remove also what the cone leaves without a load, and the cells that had none at the start
    # A cell stays while one of its outputs drives a cell or a port, as a full adder with an open carry does.
    def unloaded(name, gone):
        outputs = netlist.outputs(name)
        if not outputs or any(output in netlist.ports for output in outputs):
            return False
        return all(load in gone for output in outputs for load, _ in netlist.loads[output])

    dead = set()
    for name, (master, _) in netlist.cells.items():
        if master in library and library[master] and not is_state(master) and unloaded(name, set()):
            dead.add(name)
    removed = cone | dead
    grown = True
    while grown:
        grown = False
        for name, (master, _) in netlist.cells.items():
            if name in removed or master not in library or not library[master] or is_state(master):
                continue
            if unloaded(name, removed):
                removed.add(name)
                grown = True
    if dead:
        note(f"cells without a load at the start: " + ", ".join(f"{name} {netlist.cells[name][0]}"
                                                                for name in sorted(dead)))
    if removed - cone - dead:
        note(f"cells left without a load by the edit: {sorted(removed - cone - dead)}")

    # Read the leaves of each flag's cone: count, limit and the clear
    plans = []
    for index in sorted(d_nets):
        count_qn = [output_net(counts[(WIDTH * index + bit,)]) for bit in range(WIDTH)]
        limit_qn = [output_net(limits[(2 * index + bit // 16, bit % 16)]) for bit in range(WIDTH)]
        pairs = patterns(index + 1)
        count_values = [count for count, _ in pairs]
        limit_values = [limit for _, limit in pairs]
        count_slices = bit_slices(count_values)
        limit_slices = bit_slices(limit_values)
        mask = (1 << PATTERNS) - 1
        expected = sum(1 << position for position, (count, limit) in enumerate(pairs) if count >= limit)
        given = {}
        for bit in range(WIDTH):
            given[count_qn[bit]] = ~count_slices[bit] & mask
            given[limit_qn[bit]] = ~limit_slices[bit] & mask

        # Find the cone's leaves outside count and limit, which must be one clear
        leaves = set()
        stack = [d_nets[index]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if source and source[0] in cone:
                stack.extend(other for _, other in netlist.inputs(source[0]))
            else:
                leaves.add(net)
        others = []
        for net in sorted(leaves - set(count_qn) - set(limit_qn)):
            try:
                Simulator(netlist, given).value(net)
            except Unset:
                others.append(net)
        if len(others) != 1:
            fail(f"flag {index}: the cone has {len(others)} leaves besides count and limit: {others}")
        clear_leaf = others[0]

        # Learn the clear's polarity from the old cone and check that it computes count >= limit
        clear_pattern = random.Random(100 + index).getrandbits(PATTERNS)
        try:
            old = Simulator(netlist, {**given, clear_leaf: clear_pattern}).value(d_nets[index])
        except Unset as error:
            fail(f"flag {index}: {error}")
        if old == expected & ~clear_pattern & mask:
            polarity = "high"
        elif old == expected & clear_pattern:
            polarity = "low"
        else:
            fail(f"flag {index}: the old cone is not count >= limit under a clear on {clear_leaf}")

        # Take the clear in the O2A1O1I's polarity, from the inverter ahead of an active-low leaf
        if polarity == "high":
            clear_net = clear_leaf
        else:
            source = netlist.driver.get(clear_leaf)
            if not source or not netlist.cells[source[0]][0].startswith("INV"):
                fail(f"flag {index}: the active-low clear {clear_leaf} has no inverter ahead of it")
            clear_net = netlist.inputs(source[0])[0][1]
        note(f"flag {index}: D net {d_nets[index]}, clear leaf {clear_leaf} active {polarity}, "
             f"tree clear from {clear_net}")

        # Take each count bit in true polarity from its surviving head inverter
        count_true = []
        for bit in range(WIDTH):
            heads = [load for load, pin in netlist.loads[count_qn[bit]]
                     if load not in removed and netlist.cells[load][0].startswith("INV")]
            if not heads:
                fail(f"flag {index}: count bit {bit} has no head inverter outside the cone")
            heads.sort(key=lambda name: -len([1 for net in netlist.outputs(name) for _ in netlist.loads[net]]))
            count_true.append(netlist.outputs(heads[0])[0])

        tree = Tree(index, args.flavour)
        tree.build([f"old:{net}" for net in count_true], [f"old:{net}" for net in limit_qn], f"old:{clear_net}",
                   f"old:{d_nets[index]}")
        values = {f"old:{net}": count_slices[bit] for bit, net in enumerate(count_true)}
        values.update({f"old:{net}": ~limit_slices[bit] & mask for bit, net in enumerate(limit_qn)})
        values[f"old:{clear_net}"] = clear_pattern if polarity == "high" else ~clear_pattern & mask
        new = tree.simulate(library, values)[f"old:{d_nets[index]}"]
        if new != old:
            fail(f"flag {index}: the tree differs from the old cone on {bin(new ^ old).count('1')} patterns")
        cells_by_master = defaultdict(int)
        for gate in tree.gates:
            cells_by_master[gate["master"]] += 1
        note(f"flag {index}: tree of {len(tree.gates)} cells in {tree.levels + 1} stages from the count bits, "
             "equal to the old cone on " + f"{PATTERNS} patterns; " +
             ", ".join(f"{count} {master}" for master, count in sorted(cells_by_master.items())))
        plans.append((index, tree))

    # Count what the edit removes and adds
    added = [gate for _, tree in plans for gate in tree.gates]
    note(f"edit: remove {len(removed)} cells ({len(cone)} of the old cones), add {len(added)} cells")

    # Write the plan for the layout steps as plain Tcl lists
    with open(args.tcl, "w") as out:
        out.write("# Compare-tree plan written by eco/compare/plan.py, do not edit\n")
        out.write("set eco_remove {\n")
        for name in sorted(removed):
            out.write(f"  {{{{{name}}} {netlist.cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_flags {\n")
        for index, _ in plans:
            out.write(f"  {{{index} {{{flags[(index,)]}}} {d_nets[index]}}}\n")
        out.write("}\n")
        out.write("set eco_add {\n")
        for gate in added:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items())
            out.write(f"  {{{gate['name']} {gate['master']} tree {{{pins}}} {{{gate['output']}}}}}\n")
        out.write("}\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"compare plan: wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    main()
