#!/usr/bin/env python3
# Loadless driver check

import argparse
import os
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "GROUPS",
                    "BLOCKAGES", "SPECIALNETS", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES")
SHOWN = 50

lines_out = []


def say(text):
    line = f"loadless_drivers: {text}"
    print(line, flush=True)
    lines_out.append(line)


class DefError(Exception):
    pass


class Layout:
    """Instances, ports and net connections of a DEF, with the routing skipped."""

    def __init__(self):
        self.design = None
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.declared = {}
        self.ended = False


def connections(words, start, where):
    """Read '( inst pin )' pairs from start; return them and whether the list ended."""
    pairs = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "(":
            close = index + 3
            if close < len(words) and words[close] == "+" and words[close + 1] == "SYNTHESIZED":
                close += 2
            if close >= len(words) or words[close] != ")":
                raise DefError(f"{where}: connection {' '.join(words[index:index + 4])} is not '( inst pin )'")
            pairs.append((words[index + 1], words[index + 2]))
            index = close + 1
        elif word in ("+", ";"):
            return pairs, True
        else:
            raise DefError(f"{where}: unexpected word {word} among the connections")
    return pairs, False


def read_def(path):
    design = Layout()
    section = None
    statement = None
    in_connections = False
    count = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path}:{number}"

            # Skip the routing of a net up to its semicolon
            if section == "NETS" and statement is not None and not in_connections:
                stripped = line.rstrip()
                if stripped.endswith(";"):
                    statement = None
                elif ";" in stripped:
                    raise DefError(f"{where}: a semicolon inside a line of routing")
                continue

            words = line.split()
            if not words:
                continue

            # Read the header and find the sections
            if section is None:
                key = words[0]
                if key == "END" and words[1:] == ["DESIGN"]:
                    design.ended = True
                elif design.ended:
                    raise DefError(f"{where}: text after END DESIGN")
                elif key in ("COMPONENTS", "PINS", "NETS") + SKIPPED_SECTIONS:
                    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                        if key not in ("PROPERTYDEFINITIONS", "STYLES"):
                            raise DefError(f"{where}: section header '{line.strip()}' has no count")
                    if key in design.declared:
                        raise DefError(f"{where}: a second {key} section")
                    design.declared[key] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    section = key
                    count = 0
                elif key in HEADER_WORDS:
                    if key == "DESIGN":
                        design.design = words[1]
                elif key.startswith("#"):
                    pass
                else:
                    raise DefError(f"{where}: unknown statement {key}")
                continue

            # Close a section and hold it to its declared count
            if words[0] == "END":
                if words[1:] != [section]:
                    raise DefError(f"{where}: '{line.strip()}' inside {section}")
                if statement is not None:
                    raise DefError(f"{where}: {section} ends inside the statement of {statement}")
                declared = design.declared[section]
                if section in ("COMPONENTS", "PINS", "NETS") and count != declared:
                    raise DefError(f"{where}: {section} declares {declared} entries and holds {count}")
                if section in ("COMPONENTS", "PINS", "NETS"):
                    say(f"{section}: {count} read")
                section = None
                continue

            if section in SKIPPED_SECTIONS:
                continue

            if section == "COMPONENTS":
                if statement is None:
                    if words[0] != "-" or len(words) < 3:
                        raise DefError(f"{where}: component line '{line.strip()}' does not start with '- name master'")
                    if words[1] in design.masters:
                        raise DefError(f"{where}: component {words[1]} appears twice")
                    design.masters[words[1]] = words[2]
                    statement = words[1]
                    count += 1
                elif words[0] == "-":
                    raise DefError(f"{where}: component {statement} has no semicolon")
                if words[-1] == ";":
                    statement = None
                continue

            if section == "PINS":
                if statement is None:
                    if words[0] != "-" or len(words) < 2:
                        raise DefError(f"{where}: pin line '{line.strip()}' does not start with '- name'")
                    statement = words[1]
                    design.ports[statement] = None
                    count += 1
                elif words[0] == "-":
                    raise DefError(f"{where}: pin {statement} has no semicolon")
                for index, word in enumerate(words[:-1]):
                    if word == "NET":
                        design.ports[statement] = words[index + 1]
                if words[-1] == ";":
                    if design.ports[statement] is None:
                        raise DefError(f"{where}: pin {statement} names no net")
                    statement = None
                continue

            # Read the connections of a net, which can run over several lines
            if statement is None:
                if words[0] != "-" or len(words) < 2:
                    raise DefError(f"{where}: net line '{line.strip()}' does not start with '- name'")
                statement = words[1]
                if statement in design.nets:
                    raise DefError(f"{where}: net {statement} appears twice")
                design.nets[statement] = []
                count += 1
                start = 2
            else:
                start = 0
            pairs, done = connections(words, start, where)
            design.nets[statement].extend(pairs)
            in_connections = not done
            if done and line.rstrip().endswith(";"):
                statement = None

    if section is not None:
        raise DefError(f"{path}: the file ends inside {section}")
    if not design.ended:
        raise DefError(f"{path}: the file has no END DESIGN")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in design.declared:
            raise DefError(f"{path}: no {key} section")
    return design


def read_lefs(paths):
    lef = layout.Lef()
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"LEF {path} does not exist")
        before = len(lef.macros)
        lef.read(path)
        if len(lef.macros) == before:
            raise DefError(f"LEF {path} holds no macro")
    outputs = {}
    inputs = {}
    supplies = {}
    classes = {}
    for name, macro in lef.macros.items():
        signal = {pin: data["direction"] for pin, data in macro["pins"].items()
                  if data["use"] not in ("POWER", "GROUND")}
        for pin, direction in signal.items():
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise DefError(f"LEF macro {name} pin {pin} has direction '{direction}'")
        outputs[name] = sorted(pin for pin, direction in signal.items() if direction == "OUTPUT")
        inputs[name] = {pin for pin, direction in signal.items() if direction in ("INPUT", "INOUT")}
        classes[name] = macro["class"] or "none"
        supplies[name] = {pin for pin, data in macro["pins"].items() if data["use"] in ("POWER", "GROUND")}
    return outputs, inputs, supplies, classes


def check(design, outputs, inputs, supplies, classes):
    # Refuse masters without a LEF
    missing = Counter(master for master in design.masters.values() if master not in outputs)
    if missing:
        raise DefError("no LEF for " + ", ".join(f"{master} ({number} instances)"
                                                for master, number in sorted(missing.items())))

    # Sort every connection into driver and load
    output_net = {}
    for net, pairs in design.nets.items():
        drivers = []
        loads = 0
        for inst, pin in pairs:
            if inst == "PIN":
                if pin not in design.ports:
                    raise DefError(f"net {net} names port {pin}, which PINS does not hold")
                loads += 1
                continue
            master = design.masters.get(inst)
            if master is None:
                raise DefError(f"net {net} names instance {inst}, which COMPONENTS does not hold")
            if pin in outputs[master]:
                if (inst, pin) in output_net:
                    raise DefError(f"{inst} pin {pin} is on two nets")
                drivers.append((inst, pin))
            elif pin in inputs[master]:
                loads += 1
            elif pin not in supplies[master]:
                raise DefError(f"net {net} names pin {pin} of {inst}, which {master} does not have")
        for driver in drivers:
            output_net[driver] = (net, loads > 0)

    # Judge each cell by its outputs together
    loadless = []
    unconnected = []
    beside = []
    physical = Counter()
    drivers = 0
    for inst, master in design.masters.items():
        pins = outputs[master]
        if not pins:
            physical[classes[master]] += 1
            continue
        drivers += 1
        nets = [(pin, output_net.get((inst, pin))) for pin in pins]
        loaded = [pin for pin, found in nets if found and found[1]]
        if loaded:
            beside.extend((inst, master, pin, found[0] if found else None, loaded[0])
                          for pin, found in nets if not (found and found[1]))
        elif all(found is None for _, found in nets):
            unconnected.append((inst, master, "/".join(pins) if len(pins) <= 4 else f"{len(pins)} outputs"))
        else:
            loadless.extend((inst, master, pin, found[0]) for pin, found in nets if found)
    return loadless, unconnected, beside, physical, drivers


def main():
    parser = argparse.ArgumentParser(description="Find cell outputs that drive no load in a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="a LEF beside the kit's cell LEFs")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()
    started = time.time()
    status = 1
    try:
        status = run(args)
    except (DefError, OSError) as error:
        say(f"FAIL, cannot check: {error}")
    except Exception as error:
        say(f"FAIL, cannot check: {type(error).__name__} {error}")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("\n".join(lines_out) + "\n")
    print(f"loadless_drivers: {time.time() - started:.1f} s", flush=True)
    return status


def run(args):
    # Read the pin directions of the cells
    lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS] + args.lef
    outputs, inputs, supplies, classes = read_lefs(lefs)
    say(f"{len(outputs)} masters read from {len(lefs)} LEF files in {args.platform}")

    # Stream the layout
    if not os.path.isfile(args.def_path):
        raise DefError(f"{args.def_path} does not exist")
    say(f"reading {args.def_path}")
    design = read_def(args.def_path)

    # Judge every driver
    loadless, unconnected, beside, physical, drivers = check(design, outputs, inputs, supplies, classes)
    say(f"{drivers} cells with outputs, {sum(physical.values())} physical cells without outputs "
        f"({', '.join(f'{number} {name}' for name, number in sorted(physical.items()))}), "
        f"{len(design.nets)} nets, {len(design.ports)} ports")

    # Show the second outputs left open, which pass because their cell drives a load
    for (master, pin), number in sorted(Counter((entry[1], entry[2]) for entry in beside).items()):
        say(f"{number} {master} {pin} outputs open while another output of the cell drives a load")
    for inst, master, pin, net, loaded in beside[:SHOWN]:
        where = f"net {net} without a load" if net else "no net"
        say(f"  {inst} ({master}) {pin} on {where}, {loaded} drives a load")
    if len(beside) > SHOWN:
        say(f"  and {len(beside) - SHOWN} more")

    say(f"{len(loadless)} outputs of cells without a load drive a net without one, "
        f"{len(unconnected)} cells have every output open")
    if not loadless and not unconnected:
        say(f"PASS, every cell of {design.design} with outputs drives a load")
        return 0

    say(f"FAIL, {len(loadless)} loadless drivers and {len(unconnected)} cells with every output open")
    for inst, master, pin, net in loadless[:SHOWN]:
        say(f"  {inst} ({master}) {pin} drives net {net} without a load")
    for inst, master, pins in unconnected[:SHOWN]:
        say(f"  {inst} ({master}) has every output open ({pins})")
    hidden = max(0, len(loadless) - SHOWN) + max(0, len(unconnected) - SHOWN)
    if hidden:
        say(f"  and {hidden} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
