#!/usr/bin/env python3
# Break one scan chain link in the routed netlist

import re
import sys

CHAIN = 5


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.v"
    chains = sys.argv[2] if len(sys.argv) > 2 else "build/pnr/scan_chains.txt"

    # Pick the flop in the middle of one chain
    members = []
    with open(chains) as text:
        for line in text:
            words = line.split()
            if len(words) >= 3 and not words[0].startswith("#") and int(words[0]) == CHAIN:
                members.append((int(words[1]), words[2]))
    if not members:
        sys.exit(f"break_scan_link: chain {CHAIN} is not in {chains}")
    members.sort()
    flop = members[len(members) // 2][1]

    # Tie its scan input low
    with open(netlist) as text:
        content = text.read()
    start = content.find(f" \\{flop} ")
    if start < 0:
        start = content.find(f" {flop} (")
    if start < 0:
        sys.exit(f"break_scan_link: {flop} is not in {netlist}")
    end = content.index(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", content[start:end])
    if count != 1:
        sys.exit(f"break_scan_link: {flop} has {count} SI connections")
    with open(netlist, "w") as out:
        out.write(content[:start] + instance + content[end:])
    print(f"break_scan_link: tied SI of {flop}, flop {len(members) // 2} of chain {CHAIN}, low in {netlist}")


if __name__ == "__main__":
    main()
