#!/usr/bin/env python3
# Functional ECO plan of release 1.4

import argparse
import glob
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from compare_netlists import is_state, python_function, read_liberty  # noqa: E402

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"\d+'[bh]([0-9a-fA-F]+)")
UNITS = ("u_ring_node.", "u_ring_bridge.")
SCAN_PINS = ("SI", "SE")
CLOCK_PINS = ("CLK", "clk")
PATTERNS = 1 << 14
PREFIX = "dr25_"
REGISTER_MASTER = "SDFHx1_ASAP7_75t_R"
PLAN_SEED = "plan"
COUNTEREXAMPLES = []
EXAMPLES_PER_ROUND = 16


def fail(text):
    sys.exit(f"dr25 plan: FAIL, {text}")


def say(text):
    print(f"dr25 plan: {text}", flush=True)


def base_name(name):
    # A register keeps the RTL name before the mapper's suffix in every netlist
    return name.split("$", 1)[0]


def leaf_value(label, seed):
    # Give a leaf the same random patterns in every netlist
    # A quarter of the patterns is uniform, and the others lean to 0 or 1, so that wide compares of
    # registers also come out equal and the functions behind them are told apart.
    digest = hashlib.sha256(f"{seed}:{label}".encode()).digest()
    draw = random.Random(digest)
    quarter = PATTERNS // 4
    parts = [draw.getrandbits(quarter)]
    parts.append(draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter))
    parts.append(draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter))
    parts.append(draw.getrandbits(quarter) & draw.getrandbits(quarter))
    value = sum(part << (index * quarter) for index, part in enumerate(parts))
    for position, example in enumerate(COUNTEREXAMPLES):
        if label in example:
            value = value & ~(1 << position) | (example[label] << position)
    return value


class Cnf:
    # Clauses of netlist cones over shared leaves, for a proof by the SAT solver
    def __init__(self):
        self.clauses = []
        self.count = 0
        self.leaves = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, label):
        if label not in self.leaves:
            self.leaves[label] = self.variable()
            if label.startswith("const:"):
                self.clauses.append([self.leaves[label] if label.endswith("1") else -self.leaves[label]])
        return self.leaves[label]

    def table(self, library, master, pin, names):
        # Rows of a cell output's truth table, from its Liberty function
        key = (master, pin, tuple(names))
        if key not in self.tables:
            code = python_function(library[master][pin])
            rows = []
            for row in range(1 << len(names)):
                scope = {name: (row >> index) & 1 for index, name in enumerate(names)}
                scope["MASK"] = 1
                rows.append((row, eval(code, {}, scope) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, netlist, nets, memo):
        # Give each net of the cones a variable and each gate its truth table as clauses
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                if leaf.startswith("open:"):
                    fail(f"net {net} of {netlist.path} has no driver")
                memo[net] = self.leaf(leaf)
                stack.pop()
                continue
            name, pin, _, _ = netlist.driver[net]
            inputs = netlist.inputs(name)
            waiting = [other for _, other in inputs if other not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            output = self.variable()
            names = [other_pin for other_pin, _ in inputs]
            literals = [memo[other] for _, other in inputs]
            for row, result in self.table(netlist.library, netlist.master(name), pin, names):
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if result else -output)
                self.clauses.append(clause)
            memo[net] = output
            stack.pop()
        return memo

    def differ(self, pairs, count):
        # Ask for up to count assignments of the leaves under each of which a pair of variables differs
        if not pairs:
            return []
        any_clause = []
        for first, second in pairs:
            difference = self.variable()
            self.clauses += [[-difference, first, second], [-difference, -first, -second],
                             [difference, -first, second], [difference, first, -second]]
            any_clause.append(difference)
        self.clauses.append(any_clause)
        found = []
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "miter.cnf"
            for _ in range(count):
                with open(path, "w") as text:
                    text.write(f"p cnf {self.count} {len(self.clauses)}\n")
                    for clause in self.clauses:
                        text.write(" ".join(map(str, clause)) + " 0\n")
                result = subprocess.run(["z3", "-dimacs", str(path)], capture_output=True, text=True)
                lines = result.stdout.split("\n")
                if lines[0].strip() == "s UNSATISFIABLE":
                    break
                if lines[0].strip() != "s SATISFIABLE":
                    fail(f"the SAT solver answered {result.stdout[:200]!r} {result.stderr[:200]!r}")
                true = set()
                for line in lines[1:]:
                    if line.startswith("v "):
                        true.update(int(word) for word in line.split()[1:] if int(word) > 0)
                found.append({label: int(variable in true) for label, variable in self.leaves.items()})
                # Block this assignment of the state leaves, so that the next answer shows another case
                self.clauses.append([-variable if variable in true else variable
                                     for label, variable in self.leaves.items() if label.startswith("state:")])
        return found


def words(value):
    return numpy.frombuffer(value.to_bytes(PATTERNS // 8, "little"), dtype=numpy.uint64)


def in_units(label):
    return label.startswith(UNITS) or label.startswith(tuple(f"port/{unit}" for unit in UNITS))


class Netlist:
    def __init__(self, path, library, seed=PLAN_SEED):
        self.path = path
        self.library = library
        self.seed = seed
        text = Path(path).read_text()
        start = text.find("module ")
        header = text.find(");", start)
        if start < 0 or header < 0:
            fail(f"{path} is not a flat netlist")
        self.ports = {}
        for found in PORT.finditer(text, header + 2):
            direction, high, low, name = found.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.cells = {}
        for found in CELL.finditer(text, header + 2):
            master, name, body = found.groups()
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                pins[pin] = [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")]
            self.cells[name.lstrip("\\")] = (master, pins)
        self.index()

    def index(self):
        # Find each net's driver and loads, and each state cell by its register name
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.library.get(master)
            if outputs is None:
                if pins:
                    fail(f"no Liberty cell {master} for {name} in {self.path}")
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if not net:
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            fail(f"net {net} of {self.path} has two drivers")
                        self.driver[net] = (name, pin, bit, len(nets))
                    else:
                        self.loads[net].append((name, pin, bit, len(nets)))
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if is_state(master):
                key = self.state_name(name)
                if key in self.registers:
                    fail(f"{self.path} has two state cells named {key}")
                self.registers[key] = name
        self.values = {}
        self.overrides = {}
        self.codes = {}

    def master(self, name):
        return self.cells[name][0]

    def state_name(self, name):
        return base_name(name) if self.master(name).startswith(("DFF", "SDF")) else name

    def pin_label(self, name, pin, bit, width):
        return f"{self.state_name(name)}/{pin}" + (f"[{width - 1 - bit}]" if width > 1 else "")

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, nets[0]) for pin, nets in pins.items() if nets and nets[0] and pin not in self.library[master]]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items() if pin in self.library[master] for net in nets if net]

    def leaf(self, net):
        # Name a net that no gate drives: a state output, a constant or a port
        if net in self.driver:
            name, pin, bit, width = self.driver[net]
            if is_state(self.master(name)):
                return f"state:{self.pin_label(name, pin, bit, width)}"
            return None
        found = CONSTANT.fullmatch(net)
        if found:
            return f"const:{int(found.group(1), 16) & 1}"
        if self.ports.get(net) == "input":
            return f"port:{net}"
        return f"open:{net}"

    def value(self, net):
        # Evaluate a net on the random patterns through the library's functions
        mask = (1 << PATTERNS) - 1
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.overrides:
                self.values[current] = self.overrides[current]
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("const:"):
                    self.values[current] = mask if leaf.endswith("1") else 0
                elif leaf.startswith("open:"):
                    fail(f"net {current} of {self.path} has no driver")
                else:
                    self.values[current] = leaf_value(leaf, self.seed)
                stack.pop()
                continue
            name, pin, _, _ = self.driver[current]
            inputs = self.inputs(name)
            waiting = [other for _, other in inputs if other not in self.values]
            if waiting:
                if current in visiting:
                    fail(f"{self.path} has a combinational loop through net {current}")
                visiting.add(current)
                stack.extend(waiting)
                continue
            master = self.master(name)
            key = (master, pin)
            if key not in self.codes:
                self.codes[key] = python_function(self.library[master][pin])
                if self.codes[key] is None:
                    fail(f"{master} pin {pin} has no function")
            scope = {other_pin: self.values[other] for other_pin, other in inputs}
            scope["MASK"] = mask
            self.values[current] = eval(self.codes[key], {}, scope) & mask
            visiting.discard(current)
            stack.pop()
        return self.values[net]

    def endpoints(self, functional=True):
        # Inputs of registers, clock gates and macros, and output ports, with their nets
        # Functional endpoints leave out the clock and scan pins and ports, which the layout adds or rewires.
        points = {}
        for name in self.registers.values():
            master, pins = self.cells[name]
            for pin, nets in pins.items():
                if pin in self.library[master]:
                    continue
                if functional and (pin in CLOCK_PINS or pin in SCAN_PINS):
                    continue
                for bit, net in enumerate(nets):
                    if net:
                        points[self.pin_label(name, pin, bit, len(nets))] = net
        for port, direction in self.ports.items():
            if direction == "output" and not (functional and port.startswith("scan_out")):
                points[f"port/{port}"] = port
        return points

    def cone(self, nets):
        # Gates in the fan-in of the nets, up to state and ports
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if is_state(self.master(name)) or name in gates:
                continue
            gates.add(name)
            stack.extend(other for _, other in self.inputs(name))
        return gates

    def fanout(self, net):
        # Nets and endpoint pins in the fan-out of a net, up to state and ports
        nets = {net}
        points = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.ports.get(current) == "output":
                points.add(f"port/{current}")
            for name, pin, bit, width in self.loads[current]:
                if is_state(self.master(name)):
                    points.add(self.pin_label(name, pin, bit, width))
                    continue
                for output in self.outputs(name):
                    if output not in nets:
                        nets.add(output)
                        stack.append(output)
        return nets, points


class Rectifier:
    # Find layout nets whose driver, given the patched function, puts changed endpoints right
    # A substitution keeps the loads and the buffering of the old net, so one new driver can mend
    # the write enables of a whole register bank without touching its multiplexers. Candidates are
    # ranked on the patterns, and each one taken is proved by the SAT solver first.
    def __init__(self, layout, new, points, new_points, targets, checked, pool):
        self.layout = layout
        self.new = new
        self.points = points
        self.new_points = new_points
        self.targets = targets
        self.checked = checked
        self.pool_nets = list(pool)
        self.pool_values = [new.value(net) for net in self.pool_nets]
        self.pool = numpy.stack([words(value) for value in self.pool_values]) if pool else None
        self.fanouts = {}
        self.substitutions = []
        self.examples = []

    def wrong(self):
        found = {}
        for point, target in self.targets.items():
            difference = self.layout.value(self.points[point]) ^ target
            if difference:
                found[point] = difference
        return found

    def fanout(self, net):
        if net not in self.fanouts:
            self.fanouts[net] = self.layout.fanout(net)
        return self.fanouts[net]

    def trial(self, net, value, wrong):
        # Return the endpoints that a substitution puts right, or None where it breaks one
        nets, points = self.fanout(net)
        if any(point not in self.targets and point not in self.checked for point in points):
            return None
        saved = {other: self.layout.values.pop(other) for other in nets if other in self.layout.values}
        self.layout.overrides[net] = value
        fixed = []
        broken = False
        for point in sorted(points):
            expected = self.targets.get(point, self.checked.get(point))
            right = self.layout.value(self.points[point]) == expected
            if point in wrong:
                if right:
                    fixed.append(point)
            elif not right:
                broken = True
                break
        del self.layout.overrides[net]
        for other in nets:
            self.layout.values.pop(other, None)
        self.layout.values.update(saved)
        return None if broken else fixed

    def proved(self, net, source, fixed, wrong):
        # Prove that the endpoints behind the net that the patterns find right are right
        cnf = Cnf()
        new_memo = {}
        layout_memo = {}
        for other, other_source, _ in [item for item in self.substitutions if item[0] != net] + [(net, source, None)]:
            layout_memo[other] = cnf.encode(self.new, [other_source], new_memo)[other_source]
        points = [point for point in sorted(self.fanout(net)[1]) if point not in wrong or point in fixed]
        edited = cnf.encode(self.layout, [self.points[point] for point in points], layout_memo)
        reference = cnf.encode(self.new, [self.new_points[point] for point in points], new_memo)
        examples = cnf.differ([(edited[self.points[point]], reference[self.new_points[point]])
                               for point in points], 4)
        self.examples += examples
        return not examples

    def run(self, candidates):
        reach = defaultdict(set)
        for point in self.targets:
            for name in self.layout.cone([self.points[point]]):
                for net in self.layout.outputs(name):
                    if net in candidates:
                        reach[net].add(point)
        rejected = set()
        while True:
            wrong = self.wrong()
            if not wrong or self.pool is None:
                return wrong
            masks = {point: words(difference) for point, difference in wrong.items()}
            selected = {point: numpy.flatnonzero(mask)[:4] for point, mask in masks.items()}
            scored = []
            for net in sorted(reach):
                points = [point for point in sorted(reach[net]) if point in wrong]
                if not points:
                    continue
                old = words(self.layout.value(net))
                counts = numpy.zeros(len(self.pool_nets), dtype=numpy.int64)
                for point in points:
                    columns = selected[point]
                    missed = ~(self.pool[:, columns] ^ old[columns]) & masks[point][columns]
                    counts += ~missed.any(axis=1)
                top = int(counts.max())
                if top == 0:
                    continue
                size = len(self.fanout(net)[0])
                for index in numpy.flatnonzero(counts == top)[:20]:
                    scored.append((top, size, net, int(index)))
            scored.sort(key=lambda item: (-item[0], -item[1], item[2], item[3]))
            trials = {}
            best = None
            while True:
                best = None
                for bound, _, net, index in scored:
                    if (net, index) in rejected:
                        continue
                    if best and bound <= len(best[2]):
                        break
                    if (net, index) not in trials:
                        trials[(net, index)] = self.trial(net, self.pool_values[index], wrong)
                    fixed = trials[(net, index)]
                    if fixed and (best is None or len(fixed) > len(best[2])):
                        best = (net, index, fixed)
                if best is None or self.proved(best[0], self.pool_nets[best[1]], best[2], wrong):
                    break
                rejected.add(best[:2])
                say(f"net {best[0]} with the function of {self.pool_nets[best[1]]} fails its proof")
            if best is None:
                return wrong
            net, index, fixed = best
            self.layout.overrides[net] = self.pool_values[index]
            for other in self.fanout(net)[0]:
                self.layout.values.pop(other, None)
            # A later substitution of the same net takes the place of the earlier one
            self.substitutions = [item for item in self.substitutions if item[0] != net]
            self.substitutions.append((net, self.pool_nets[index], len(fixed)))
            say(f"substitution {len(self.substitutions)}: net {net} takes the function of {self.pool_nets[index]}, "
                f"{len(fixed)} endpoints put right")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the start's RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    files = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not files:
        fail("no Liberty file found")
    library = read_liberty(files)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    for netlist in (old, new, layout):
        say(f"{netlist.path}: {len(netlist.cells)} cells, {len(netlist.registers)} state cells")

    # Plan on random patterns, prove the edited netlist, and plan again with each counterexample added
    for attempt in range(1, args.rounds + 1):
        for netlist in (old, new, layout):
            netlist.values = {}
            netlist.overrides = {}
        report = []

        def note(text):
            say(text)
            report.append(text)

        plan, examples = plan_round(note, library, old, new, layout)
        if plan is not None:
            failed = prove(args, library, new, plan)
            if not failed:
                note(f"the edited layout equals the patched synthesis, proved by the SAT solver in round {attempt}")
                break
            examples += failed
        COUNTEREXAMPLES.extend(examples)
        say(f"round {attempt}: planning again with {len(examples)} counterexamples of the SAT solver among the "
            "patterns")
    else:
        fail(f"no plan proved equal in {args.rounds} rounds")
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    report_plan(args, note, report, plan)
    write_tcl(args.tcl, plan)
    say(f"wrote {args.json}, {args.tcl} and {args.report}")


def plan_round(note, library, old, new, layout):
    # Match the state cells by name
    if set(old.registers) - set(new.registers):
        fail(f"the patched RTL drops state cells: {sorted(set(old.registers) - set(new.registers))[:10]}")
    missing = set(old.registers) - set(layout.registers)
    if missing:
        fail(f"the layout lacks state cells of its synthesis: {sorted(missing)[:10]}")
    added_registers = sorted(set(new.registers) - set(old.registers))
    for key in added_registers:
        master = new.master(new.registers[key])
        if not master.startswith("DFFHQN"):
            fail(f"added register {key} is {master}, which has no rising-edge scan twin here")
        if not in_units(key):
            fail(f"added register {key} lies outside {', '.join(UNITS)}")
    if old.ports != new.ports or old.ports != layout.ports:
        fail("the ports differ between the netlists")

    # Check that the layout computes the start's function at every functional endpoint
    old_points = old.endpoints()
    new_points = new.endpoints()
    layout_points = layout.endpoints()
    differing = [point for point, net in old_points.items()
                 if point not in layout_points or layout.value(layout_points[point]) != old.value(net)]
    if differing:
        fail(f"the layout differs from its synthesis at {len(differing)} endpoints, such as {differing[:5]}")
    note(f"the layout equals the 1.3 synthesis at its {len(old_points)} functional endpoints "
         f"on {PATTERNS} patterns, {len(COUNTEREXAMPLES)} of them counterexamples")

    # Find the endpoints whose function changed, and those of the added registers
    if set(old_points) - set(new_points):
        fail(f"endpoints vanish in the patched RTL: {sorted(set(old_points) - set(new_points))[:10]}")
    changed = sorted(point for point, net in new_points.items()
                     if point in old_points and new.value(net) != old.value(old_points[point]))
    fresh = sorted(point for point in new_points if point not in old_points)
    outside = [point for point in changed + fresh if not in_units(point)]
    if outside:
        fail(f"{len(outside)} changed endpoints lie outside {', '.join(UNITS)}: {outside[:10]}")
    if any(not point.endswith("/D") for point in fresh):
        fail(f"new endpoints other than register inputs: {[p for p in fresh if not p.endswith('/D')]}")
    # Prove the endpoints of the units that the patterns find unchanged, and plan again with a counterexample
    same = [point for point in sorted(new_points) if in_units(point) and point in old_points and point not in changed]
    cnf = Cnf()
    old_vars = cnf.encode(old, [old_points[point] for point in same], {})
    new_vars = cnf.encode(new, [new_points[point] for point in same], {})
    examples = cnf.differ([(old_vars[old_points[point]], new_vars[new_points[point]]) for point in same],
                          EXAMPLES_PER_ROUND)
    if examples:
        say(f"{len(changed)} endpoints change function on the patterns, and the SAT solver finds more")
        return None, examples
    note(f"{len(changed)} endpoints change function, and the other {len(same)} of the units are proved unchanged")
    note(f"{len(fresh)} endpoints belong to the {len(added_registers)} added registers")

    # Substitute the drivers of layout nets where that puts changed endpoints right
    targets = {point: new.value(new_points[point]) for point in changed}
    checked = {point: new.value(new_points[point]) for point in layout_points if point not in targets}
    pool = set()
    for name in new.cone([new_points[point] for point in changed + fresh]):
        pool.update(new.outputs(name))
    available = {layout.value(net) for net in layout.driver}
    pool = sorted(net for net in pool if new.value(net) not in available)
    candidates = set()
    for name in layout.cone([layout_points[point] for point in changed]):
        candidates.update(layout.outputs(name))
    rectifier = Rectifier(layout, new, layout_points, new_points, targets, checked, pool)
    say(f"searching {len(candidates)} layout nets for substitutions from {len(pool)} new functions")
    wrong = rectifier.run(candidates)
    substitutions = rectifier.substitutions
    note(f"{len(substitutions)} layout nets take a new driver and put "
         f"{len(changed) - len(wrong)} of the {len(changed)} changed endpoints right, {len(wrong)} are left "
         "for their cones to be replaced")
    plan = build_plan(library, new, layout, layout_points, new_points, changed, added_registers, substitutions,
                      sorted(wrong), fresh)
    return plan, rectifier.examples


def build_plan(library, new, layout, layout_points, new_points, changed, added_registers, substitutions,
               replaced_points, fresh):
    mask = (1 << PATTERNS) - 1
    substituted = {net for net, _, _ in substitutions}
    shadowed = set()
    for net in substituted:
        shadowed |= layout.fanout(net)[0]

    # Offer the layout's nets by value: leaves anywhere, gates inside the units' cones, but no net whose
    # value a substitution changes, so that no new driver reads its own fan-out
    kept_points = {point: net for point, net in layout.endpoints(functional=False).items()
                   if point not in replaced_points}
    unit_cone = layout.cone(net for point, net in layout_points.items() if in_units(point))
    offers = {}

    def offer(net, prefer):
        value = layout.value(net)
        if value not in offers or (prefer and not offers[value][0]):
            offers[value] = (prefer, net)

    for name in sorted(unit_cone):
        for net in layout.outputs(name):
            root = net
            while root in layout.driver and re.match(r"BUF", layout.master(layout.driver[root][0])):
                root = layout.inputs(layout.driver[root][0])[0][1]
            if root not in shadowed and root in layout.driver:
                offer(root, True)
    for net in list(layout.driver) + [port for port, kind in layout.ports.items() if kind == "input"]:
        leaf = layout.leaf(net)
        if leaf is not None and not leaf.startswith("open:"):
            offer(net, True)

    registers_by_net = {}
    for key in added_registers:
        name = new.registers[key]
        registers_by_net[new.cells[name][1]["QN"][0]] = name
    register_nets = {name: f"{PREFIX}q_{index}" for index, name in enumerate(registers_by_net.values())}

    # Realize a net of the patched synthesis from the layout's nets, adding the gates that it lacks
    gates = {}
    order = []
    output_nets = {}

    def added_name(name):
        return PREFIX + name.strip("_")

    def realize(start, memo, offers):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in memo:
                continue
            value = new.value(net)
            if net in registers_by_net:
                memo[net] = register_nets[registers_by_net[net]]
                continue
            if value in offers:
                memo[net] = offers[value][1]
                continue
            if value in (0, mask):
                fail(f"net {net} is constant {int(value == mask)} and the layout offers no tie cell for it")
            if net not in new.driver or is_state(new.master(new.driver[net][0])):
                fail(f"new leaf {net} has no counterpart in the layout")
            name, pin, _, _ = new.driver[net]
            memo[net] = (name, pin)
            if name not in gates:
                gates[name] = memo
                order.append(name)
                stack.extend(other for _, other in new.inputs(name))
        return memo[start]

    # Drive each substituted net from the patched function, from nets outside every substituted fan-out
    memo = {}
    rewires = []
    merges = []
    for net, source, _ in substitutions:
        found = realize(source, memo, offers)
        if isinstance(found, tuple) and found not in output_nets:
            output_nets[found] = net
            rewires.append(net)
        else:
            merges.append((net, found))

    # Then the cones of the endpoints left over and of the added registers, from every net whose value is
    # right after the substitutions
    later = dict(offers)
    for net in substituted:
        later[layout.value(net)] = (True, net)
    for name in sorted(unit_cone):
        for net in layout.outputs(name):
            if net in shadowed and net not in substituted:
                later.setdefault(layout.value(net), (True, net))
    late_memo = {}
    for net, found in memo.items():
        if isinstance(found, tuple):
            late_memo[net] = found
    roots = [new_points[point] for point in replaced_points + fresh]
    for root in roots:
        realize(root, late_memo, later)

    def net_of(found):
        if isinstance(found, tuple):
            if found not in output_nets:
                output_nets[found] = f"{added_name(found[0])}_{found[1]}"
            return output_nets[found]
        return found

    # A gate reads its inputs as resolved in the phase that added it
    added = []
    for name in order:
        master = new.cells[name][0]
        inputs = {pin: net_of(gates[name][net]) for pin, net in new.inputs(name)}
        added.append({"name": name, "master": master, "inputs": inputs})
    merges = [(net, net_of(found)) for net, found in merges]

    registers = []
    for key in added_registers:
        name = new.registers[key]
        pins = new.cells[name][1]
        clock = pins["CLK"][0]
        if clock not in ("clk_la", "clk_ring"):
            fail(f"added register {key} is clocked by {clock}, not straight from a clock port")
        registers.append({"name": name, "rtl": key, "master": REGISTER_MASTER, "clock": clock,
                          "D": net_of(late_memo[pins["D"][0]]), "QN": register_nets[name]})

    reconnect = []
    for point in replaced_points:
        key, pin = point.rsplit("/", 1)
        if key == "port":
            fail(f"output port {pin} changes function, which this plan does not rewire")
        reconnect.append({"instance": layout.registers[key], "pin": pin,
                          "net": net_of(late_memo[new_points[point]])})

    # Connect only the outputs that something reads, so that no added gate drives a net without a load
    read = set()
    for entry in added:
        read.update(entry["inputs"].values())
    read.update(entry["D"] for entry in registers)
    read.update(item["net"] for item in reconnect)
    read.update(net for _, net in merges)
    read.update(rewires)
    for entry in added:
        name = entry["name"]
        master, pins = new.cells[name]
        entry["outputs"] = {pin: output_nets[(name, pin)] for pin in pins
                            if pin in library[master] and output_nets.get((name, pin)) in read}
        if not entry["outputs"]:
            fail(f"added gate {name} drives nothing")
        entry["name"] = added_name(name)

    # Remove the layout's gates that no kept endpoint reads any more
    # A substituted net is cut from its old driver, and the nets that the new logic reads are kept.
    used = set()
    for entry in added:
        used.update(entry["inputs"].values())
    used.update(entry["D"] for entry in registers)
    used.update(item["net"] for item in reconnect)
    used.update(net for _, net in merges)
    kept_roots = [net for point, net in kept_points.items()] + [net for net in used if net in layout.driver]
    kept_roots = [net for net in kept_roots if net not in substituted]
    kept = set()
    stack = list(kept_roots)
    while stack:
        net = stack.pop()
        if net in substituted or net not in layout.driver:
            continue
        name = layout.driver[net][0]
        if is_state(layout.master(name)) or name in kept:
            continue
        kept.add(name)
        stack.extend(other for _, other in layout.inputs(name))
    logic = {name for name, (master, pins) in layout.cells.items()
             if master in library and not is_state(master) and layout.outputs(name)}
    removed = sorted(logic - kept)
    unloaded_at_start = sorted(name for name in removed
                               if not any(layout.loads[net] or layout.ports.get(net) == "output"
                                          for net in layout.outputs(name)))

    plan = {
        "units": list(UNITS),
        "changed_endpoints": changed,
        "substitutions": [{"net": net, "function_of": source, "endpoints": fixed}
                          for net, source, fixed in substitutions],
        "replaced_endpoints": replaced_points,
        "added_registers": registers,
        "add": added,
        "rewire": rewires,
        "merge": merges,
        "remove": [[name, layout.master(name)] for name in removed],
        "reconnect": reconnect,
        "unloaded_at_start": unloaded_at_start,
    }
    return plan


def prove(args, library, new, plan):
    # Apply the plan to the layout netlist, and ask the SAT solver for leaves under which an endpoint of the
    # units, or one behind a substituted net, differs from the patched synthesis
    layout = Netlist(args.layout, library)
    cells = layout.cells
    for name, _ in plan["remove"]:
        del cells[name]
    driven = set(plan["rewire"]) | {net for net, _ in plan["merge"]}
    for name, (master, pins) in list(cells.items()):
        if master not in library:
            continue
        for pin, nets in pins.items():
            if pin in library[master] and nets[0] in driven:
                pins[pin] = [f"{nets[0]}.cut"]
    merged = dict(plan["merge"])
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            pins[pin] = [merged.get(net, net) for net in nets]
    for entry in plan["add"]:
        pins = {pin: [net] for pin, net in entry["inputs"].items()}
        pins.update({pin: [net] for pin, net in entry["outputs"].items()})
        cells[entry["name"]] = (entry["master"], pins)
    for entry in plan["added_registers"]:
        cells[entry["name"]] = ("DFFHQNx1_ASAP7_75t_R",
                                {"D": [entry["D"]], "QN": [entry["QN"]], "CLK": [entry["clock"]]})
    for item in plan["reconnect"]:
        cells[item["instance"]][1][item["pin"]] = [item["net"]]
    layout.index()
    points = layout.endpoints()
    expected = new.endpoints()
    if set(points) != set(expected):
        fail(f"the edited layout has other endpoints than the patched synthesis: "
             f"{sorted(set(points) ^ set(expected))[:10]}")
    proved = {point for point in points if in_units(point)}
    for net in plan["rewire"] + [onto for _, onto in plan["merge"]]:
        proved |= {point for point in layout.fanout(net)[1] if point in points}
    cnf = Cnf()
    edited = cnf.encode(layout, [points[point] for point in proved], {})
    reference = cnf.encode(new, [expected[point] for point in proved], {})
    say(f"proving {len(proved)} endpoints with {cnf.count} variables and {len(cnf.clauses)} clauses")
    examples = cnf.differ([(edited[points[point]], reference[expected[point]]) for point in sorted(proved)],
                          EXAMPLES_PER_ROUND)
    if examples:
        example = examples[0]
        layout.seed = new.seed = "proof"
        saved = COUNTEREXAMPLES[:]
        COUNTEREXAMPLES[:] = [example]
        layout.values = {}
        new_values = new.values
        new.values = {}
        wrong = [point for point in sorted(proved) if (layout.value(points[point]) ^ new.value(expected[point])) & 1]
        new.values = new_values
        new.seed = PLAN_SEED
        COUNTEREXAMPLES[:] = saved
        say(f"counterexample: {len(wrong)} endpoints differ, such as {wrong[:5]}")
    return examples


def array_name(point):
    return re.sub(r"\[\d+\]", "[*]", point.split("$", 1)[0].split("/", 1)[0])


def report_plan(args, note, report, plan):
    # Changed endpoints and added registers, by register array
    for stem, count in sorted(Counter(array_name(point) for point in plan["changed_endpoints"]).items()):
        note(f"  changed: {count} of {stem}")
    registers = plan["added_registers"]
    for (stem, clock), count in sorted(Counter((array_name(entry["rtl"]), entry["clock"])
                                               for entry in registers).items()):
        note(f"  added: {count} of {stem} on {clock}")
    clocks = Counter(entry["clock"] for entry in registers)
    note(f"added registers: {len(registers)} {REGISTER_MASTER}, {clocks['clk_ring']} on clk_ring and "
         f"{clocks['clk_la']} on clk_la")

    # Substituted nets, gates and nets
    for entry in plan["substitutions"]:
        note(f"  substitution: {entry['net']} takes the function of {entry['function_of']} of the 1.4 synthesis "
             f"for {entry['endpoints']} endpoints")
    note(f"substituted nets: {len(plan['substitutions'])}, {len(plan['rewire'])} driven by an added gate and "
         f"{len(plan['merge'])} merged onto a layout net")
    note(f"replaced cones: {len(plan['replaced_endpoints'])} endpoints")
    for title, masters in (("gates added", [entry["master"] for entry in plan["add"]]),
                           ("gates removed", [master for _, master in plan["remove"]])):
        note(f"{title}: {len(masters)}, " + ", ".join(f"{count} {master}"
                                                      for master, count in sorted(Counter(masters).items())))
    note(f"gates without a load at the start, removed with them: {len(plan['unloaded_at_start'])}")
    outputs = {net for entry in plan["add"] for net in entry["outputs"].values()}
    read = {net for entry in plan["add"] for net in entry["inputs"].values()}
    read |= {entry["D"] for entry in registers}
    fresh_outputs = outputs - set(plan["rewire"])
    note(f"nets: {len(fresh_outputs)} new gate outputs, {len(registers)} new register outputs, "
         f"{len(plan['rewire'])} old nets driven anew, {len(read - outputs - {entry['QN'] for entry in registers})} "
         "old nets read by the added cells")

    # Bounds that the plan sets, before the layout steps add link and hold buffers
    note("bounds from the plan: cells_moved 0; cells_added "
         f"{len(registers) + len(plan['add'])} plus the scan step's link buffers and the repair plan's hold "
         f"buffers; cells_removed {len(plan['remove'])}; cells_resized the repair plan's swaps of start cells; "
         f"nets_rerouted {len(fresh_outputs) + len(registers)} created nets plus the buffers' nets, the nets left "
         "without a pin, the old nets that the steps mark and the held nets that the router moves "
         "(plan_bounds.txt counts them after the layout)")
    Path(args.report).write_text("\n".join(report) + "\n")


def write_tcl(path, plan):
    # Give the layout steps the plan as plain Tcl lists
    def braced(word):
        return "{" + word + "}"

    with open(path, "w") as out:
        out.write("# ECO plan of release 1.4 written by eco/dr25/plan.py, do not edit\n")
        out.write("set eco_remove {\n")
        for name, master in plan["remove"]:
            out.write(f"  {{{braced(name)} {master}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for entry in plan["added_registers"]:
            out.write(f"  {{{braced(entry['name'])} {entry['master']} {entry['clock']} {braced(entry['QN'])} "
                      f"{braced(entry['D'])}}}\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for net in plan["rewire"]:
            out.write(f"  {braced(net)}\n")
        out.write("}\n")
        out.write("set eco_merge {\n")
        for net, onto in plan["merge"]:
            out.write(f"  {{{braced(net)} {braced(onto)}}}\n")
        out.write("}\n")
        out.write("set eco_add {\n")
        for entry in plan["add"]:
            outputs = " ".join(f"{pin} {braced(net)}" for pin, net in entry["outputs"].items())
            inputs = " ".join(f"{pin} {braced(net)}" for pin, net in entry["inputs"].items())
            out.write(f"  {{{entry['name']} {entry['master']} {{{outputs}}} {{{inputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for item in plan["reconnect"]:
            out.write(f"  {{{braced(item['instance'])} {item['pin']} {braced(item['net'])}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
