#!/usr/bin/env python3
# Routing and placement comparison of two layouts

import argparse
import re
import sys


def read_def(path):
    # Read each component's place and each net's wiring from a DEF
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            found = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if found:
                section = found.group(1)
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                record = " ".join(entry)
                entry = []
                name = record.split()[1]
                if section == "COMPONENTS":
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    master = record.split()[2]
                    components[name] = (master, place.groups() if place else None)
                else:
                    wiring = record.split("+ ROUTED", 1)
                    connections = " ".join(sorted(re.findall(r"\( (\S+ \S+) \)", wiring[0])))
                    routes = wiring[1] if len(wiring) > 1 else ""
                    nets[name] = (connections, routes)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells and nets")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    if not start_cells or not final_cells:
        sys.exit("compare_routes: FAIL, a DEF without components")

    def is_fill(master):
        return master.startswith("FILLER")

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    moved = sorted(name for name in final_cells if name in start_cells
                   and final_cells[name][1] != start_cells[name][1])
    resized = sorted(name for name in final_cells if name in start_cells
                     and final_cells[name][0] != start_cells[name][0])
    rerouted = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)

    lines = []
    for title, names, master_of in (("cells added", added, final_cells), ("cells removed", removed, start_cells),
                                    ("cells moved", moved, final_cells), ("cells resized", resized, final_cells)):
        logic = [name for name in names if not is_fill(master_of[name][0])]
        lines.append(f"{title}: {len(names)} ({len(logic)} logic, {len(names) - len(logic)} fill)")
        lines.extend(f"  {name} {master_of[name][0]}" for name in logic)
    lines.append(f"nets added: {len(new_nets)}")
    lines.extend(f"  {name}" for name in new_nets)
    lines.append(f"nets removed: {len(gone_nets)}")
    lines.extend(f"  {name}" for name in gone_nets)
    lines.append(f"nets with other pins or wires: {len(rerouted)}")
    lines.extend(f"  {name}" for name in rerouted)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"compare_routes: {line}")


if __name__ == "__main__":
    main()
