#!/usr/bin/env python3
# Downsize the widest branch buffer of the clk_la tree, which breaks the clock skew

import re
import sys

CLOCK_PORT = "clk_la"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
    with open(path) as text:
        content = text.read()

    # Read the placed cells and the pins of every net
    head, section = content.split("\nCOMPONENTS ", 1)
    components, tail = section.split("END COMPONENTS", 1)
    cells = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        cells[name] = (master, int(x), int(y))
    nets_section = tail.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    nets = {}
    driven = {}
    for match in re.finditer(r"^\s+- (\S+)((?:\s+\( \S+ \S+ \))*)", nets_section, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = pins
        for cell, pin in pins:
            if cell in cells and pin == "Y":
                driven[cell] = match.group(1)

    def buffers_on(net):
        return [cell for cell, pin in nets[net]
                if cell in cells and pin == "A" and cells[cell][0].startswith("BUF")]

    # Find the root buffer on the clock port and the branch buffers that it drives
    port_net = next((net for net, pins in nets.items() if ("PIN", CLOCK_PORT) in pins), None)
    roots = buffers_on(port_net) if port_net else []
    if len(roots) != 1:
        sys.exit(f"weaken_clock_branch: no single buffer on the {CLOCK_PORT} port in {path}")
    branches = buffers_on(driven[roots[0]])
    if not branches:
        sys.exit(f"weaken_clock_branch: the root buffer {roots[0]} drives no buffer in {path}")

    # Pick the branch whose output net spans the widest box
    def span(cell):
        points = [cells[other][1:] for other, pin in nets[driven[cell]] if other in cells]
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0

    branch = max(branches, key=span)
    master = cells[branch][0]
    flavour = re.match(r"BUF\S*?(_ASAP7_75t_\S+)$", master)
    if not flavour:
        sys.exit(f"weaken_clock_branch: {branch} is a {master}, not a kit buffer")
    weak = "BUFx2" + flavour.group(1)
    if weak == master:
        sys.exit(f"weaken_clock_branch: {branch} is already the smallest buffer")

    # Swap the master in its component line only
    components, count = re.subn(rf"^(\s+- {re.escape(branch)} ){re.escape(master)} ", rf"\g<1>{weak} ",
                                components, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"weaken_clock_branch: no component line for {branch} in {path}")
    with open(path, "w") as out:
        out.write(head + "\nCOMPONENTS " + components + "END COMPONENTS" + tail)
    print(f"weaken_clock_branch: {branch} drives {driven[branch]} over {span(branch):.1f} um, "
          f"swapped from {master} to {weak} in {path}")


if __name__ == "__main__":
    main()
