#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

SCAN_FLOP = re.compile(r"SDF([HL])x")
PORT = "PORT"
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>\S)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def say(text):
    print(f"trace_chains: {text}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            if SIMPLE_NAME.match(value):
                kind = "name"
        yield kind, value


class Netlist:
    """A flat gate netlist: ports, instances and the nets on their pins."""

    def __init__(self, path):
        with open(path) as text:
            self.stream = tokens(text.read())
        self.lookahead = None
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self._read()

    def _next(self):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
            return token
        return next(self.stream, (None, None))

    def _peek(self):
        if self.lookahead is None:
            self.lookahead = next(self.stream, (None, None))
        return self.lookahead

    def _expect(self, value):
        kind, found = self._next()
        if found != value:
            raise NetlistError(f"expected '{value}' in module {self.module}, found '{found}'")

    def _skip_to(self, value):
        while True:
            kind, found = self._next()
            if found is None:
                raise NetlistError(f"the netlist ends before '{value}'")
            if found == value:
                return

    def _range(self):
        self._expect("[")
        kind, high = self._next()
        self._expect(":")
        kind, low = self._next()
        self._expect("]")
        return int(high), int(low)

    def _read(self):
        while True:
            kind, word = self._next()
            if word is None:
                break
            if word != "module":
                raise NetlistError(f"expected a module, found '{word}'")
            if self.module is not None:
                raise NetlistError("the netlist holds more than one module, so it is not flat")
            kind, self.module = self._next()
            self._skip_to(";")
            self._module_body()
        if self.module is None:
            raise NetlistError("no module in the netlist")

    def _module_body(self):
        while True:
            kind, word = self._next()
            if word is None:
                raise NetlistError(f"module {self.module} has no endmodule")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                self._declaration(word.upper())
            elif word in ("wire", "tri", "supply0", "supply1"):
                self._declaration(None)
            elif word == "assign":
                target = self._expression()
                self._expect("=")
                source = self._expression()
                self._expect(";")
                self.assigns.append((target, source))
            elif kind in ("name", "escaped"):
                self._instance(word)
            else:
                raise NetlistError(f"unexpected '{word}' in module {self.module}")

    def _declaration(self, direction):
        bits = None
        if self._peek()[1] == "wire":
            self._next()
        if self._peek()[1] == "[":
            bits = self._range()
        while True:
            kind, name = self._next()
            if kind not in ("name", "escaped"):
                raise NetlistError(f"expected a name in a declaration, found '{name}'")
            if kind == "escaped":
                name = "\\" + name
            if direction:
                if bits is None:
                    self.ports[name] = direction
                else:
                    high, low = bits
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = direction
            kind, separator = self._next()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"expected ',' or ';' after {name}, found '{separator}'")

    def _expression(self):
        """A net as a string, a constant as None, or a concatenation as a list of these."""
        kind, word = self._next()
        if word == "{":
            parts = [self._expression()]
            while True:
                kind, separator = self._next()
                if separator == "}":
                    return parts
                if separator != ",":
                    raise NetlistError(f"expected ',' or '}}' in a concatenation, found '{separator}'")
                parts.append(self._expression())
        if kind == "number":
            return None
        if kind == "escaped":
            word = "\\" + word
        elif kind != "name":
            raise NetlistError(f"expected a net, found '{word}'")
        if self._peek()[1] == "[":
            self._next()
            kind, index = self._next()
            if kind != "number":
                raise NetlistError(f"expected a bit index after {word}, found '{index}'")
            kind, closing = self._next()
            if closing != "]":
                raise NetlistError(f"expected one bit of {word}, found a range")
            return f"{word}[{index}]"
        return word

    def _instance(self, master):
        kind, name = self._next()
        if name == "#":
            raise NetlistError(f"{master} has parameters, which a gate netlist does not hold")
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected an instance name after {master}, found '{name}'")
        self._expect("(")
        pins = {}
        if self._peek()[1] == ")":
            self._next()
        else:
            while True:
                kind, dot = self._next()
                if dot != ".":
                    raise NetlistError(f"{name} ({master}) connects a pin by position")
                kind, pin = self._next()
                self._expect("(")
                if self._peek()[1] == ")":
                    self._next()
                else:
                    value = self._expression()
                    self._expect(")")
                    if isinstance(value, list):
                        width = len(value)
                        for offset, part in enumerate(value):
                            if isinstance(part, list):
                                raise NetlistError(f"{name} pin {pin} nests a concatenation")
                            pins[f"{pin}[{width - 1 - offset}]"] = part
                    else:
                        pins[pin] = value
                kind, separator = self._next()
                if separator == ")":
                    break
                if separator != ",":
                    raise NetlistError(f"expected ',' or ')' in {name}, found '{separator}'")
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins)


class Connections:
    """Drivers and loads of every net, with the pin directions of the kit's LEF."""

    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.alias = {}
        for target, source in netlist.assigns:
            if not isinstance(target, str) or not isinstance(source, str):
                raise NetlistError("an assign that is not one net to another")
            self.alias[self.net(target)] = self.net(source)
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for port, direction in netlist.ports.items():
            net = self.net(port)
            table = self.drivers if direction == "INPUT" else self.loads
            table.setdefault(net, []).append((PORT, port))
        for name, (master, pins) in netlist.instances.items():
            macro = lef.macros.get(master)
            if macro is None:
                raise NetlistError(f"{name} is a {master}, which no LEF of the kit holds")
            for pin, net in pins.items():
                if net is None:
                    continue
                data = macro["pins"].get(pin)
                if data is None:
                    raise NetlistError(f"{name} ({master}) has no pin {pin}")
                net = self.net(net)
                self.pin_net[(name, pin)] = net
                if data["direction"] == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        for _ in range(64):
            if name not in self.alias:
                return name
            name = self.alias[name]
        raise NetlistError(f"the assigns around {name} form a loop")

    def master(self, name):
        return self.netlist.instances[name][0]

    def clock_root(self, name):
        """Port that clocks an instance through repeaters and clock gates, and whether it is inverted."""
        net = self.pin_net.get((name, "CLK"))
        inverted = False
        for _ in range(128):
            drivers = self.drivers.get(net, [])
            if net is None or len(drivers) != 1:
                return None, inverted
            owner, pin = drivers[0]
            if owner == PORT:
                return pin, inverted
            master = self.master(owner)
            if layout.is_clock_gate(master):
                net = self.pin_net.get((owner, "CLK"))
            elif layout.is_repeater(master):
                inverted ^= "INV" in master
                net = self.pin_net.get((owner, "A"))
            else:
                return None, inverted
        return None, inverted

    def scan_stops(self, net, faults):
        """Scan inputs and scan_out ports that a net reaches through repeaters."""
        stops = []
        pending = [net]
        seen = {net}
        while pending:
            net = pending.pop()
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                faults.append(f"net {net} has {len(drivers)} drivers")
            for owner, pin in self.loads.get(net, []):
                if owner == PORT:
                    if pin.startswith("scan_out["):
                        stops.append((PORT, pin))
                    continue
                master = self.master(owner)
                if pin == "SI" and SCAN_FLOP.match(master):
                    stops.append(("flop", owner))
                elif pin == "A" and layout.is_repeater(master):
                    for output in self.outputs.get(owner, []):
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)
        return stops

    def scan_output(self, name):
        outputs = self.outputs.get(name, [])
        return outputs[0] if len(outputs) == 1 else None


def trace(connections, faults):
    netlist = connections.netlist
    chain_numbers = sorted(int(re.match(r"scan_in\[(\d+)\]$", port).group(1))
                           for port in netlist.ports if re.match(r"scan_in\[\d+\]$", port))
    if not chain_numbers:
        faults.append("the netlist has no scan_in port")
    scan_flops = {name for name, (master, pins) in netlist.instances.items() if SCAN_FLOP.match(master)}
    placed = {}
    chains = {}

    # Follow each chain from its scan_in port
    for chain in chain_numbers:
        members = []
        net = connections.net(f"scan_in[{chain}]")
        after = f"scan_in[{chain}]"
        while True:
            link_faults = []
            stops = connections.scan_stops(net, link_faults)
            faults.extend(f"chain {chain}: {fault}" for fault in link_faults)
            if not stops:
                faults.append(f"chain {chain} is broken after {after}, which reaches no scan input and no "
                              f"scan_out port")
                break
            if len(stops) > 1:
                named = ", ".join(stop[1] for stop in stops[:4])
                faults.append(f"chain {chain} forks after {after}, which reaches {len(stops)} scan inputs "
                              f"and ports: {named}")
                break
            kind, name = stops[0]
            if kind == PORT:
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}, not scan_out[{chain}]")
                break
            if name in placed:
                other, position = placed[name]
                faults.append(f"chain {chain} loops back after {after} to {name}, already flop {position} "
                              f"of chain {other}")
                break
            placed[name] = (chain, len(members))
            members.append(name)
            net = connections.scan_output(name)
            if net is None:
                faults.append(f"chain {chain}: {name} drives no net from its scan output")
                break
            after = name
        chains[chain] = members

    # Name the flops that no chain reaches, and the loops among them
    orphans = scan_flops - set(placed)
    if orphans:
        faults.append(f"{len(orphans)} scan flops are on no chain, such as {sorted(orphans)[0]}")
    walked = set()
    for start in sorted(orphans):
        if start in walked:
            continue
        path = [start]
        index = {start: 0}
        current = start
        while True:
            net = connections.scan_output(current)
            stops = connections.scan_stops(net, []) if net else []
            if len(stops) != 1 or stops[0][0] == PORT or stops[0][1] not in orphans:
                break
            following = stops[0][1]
            if following in index:
                loop = path[index[following]:]
                faults.append(f"{len(loop)} scan flops form a loop through {following}")
                break
            if following in walked:
                break
            index[following] = len(path)
            path.append(following)
            current = following
        walked.update(path)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist into a chain list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        say(f"FAIL, {args.netlist} does not exist")
        return 1
    say(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        lef = layout.read_kit_lef(args.lef)
        connections = Connections(netlist, lef)
    except NetlistError as error:
        say(f"FAIL, {args.netlist} cannot be read: {error}")
        return 1
    say(f"module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")

    faults = []
    chains = trace(connections, faults)

    # Give each flop its clock and active edge
    lines = []
    for chain, members in sorted(chains.items()):
        clocks = {}
        falling = 0
        for position, name in enumerate(members):
            root, inverted = connections.clock_root(name)
            if root is None:
                faults.append(f"chain {chain}: the clock of {name} comes from no port")
                continue
            edge = "fall" if (SCAN_FLOP.match(connections.master(name)).group(1) == "L") != inverted else "rise"
            falling += edge == "fall"
            clocks[root] = clocks.get(root, 0) + 1
            lines.append(f"{chain} {position} {name} {edge} {root}")
        named = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())) or "no clock"
        say(f"chain {chain:2d}: {len(members)} flops, {falling} falling-edge, {named}")

    if faults:
        for fault in faults[:20]:
            say(f"FAIL {fault}")
        if len(faults) > 20:
            say(f"FAIL and {len(faults) - 20} more")
        say(f"FAIL, {len(faults)} faults in the chains of {args.netlist}, so no chain list is written")
        return 1

    # Write the list in the stitching step's format
    temporary = args.out + ".new"
    with open(temporary, "w") as out:
        out.write("# chain position instance edge clock\n")
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    say(f"{len(chains)} chains, {len(lines)} scan flops written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
