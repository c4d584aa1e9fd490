#!/usr/bin/env python3
# Close four flops of one scan chain into a loop

import re
import sys

CHAIN = 5
LOOP = 4


def si_connection(content, flop, netlist):
    start = content.find(f" \\{flop} ")
    if start < 0:
        start = content.find(f" {flop} (")
    if start < 0:
        sys.exit(f"loop_scan_link: {flop} is not in {netlist}")
    end = content.index(";", start)
    found = list(re.finditer(r"\.SI\(([^)]*)\)", content[start:end]))
    if len(found) != 1:
        sys.exit(f"loop_scan_link: {flop} has {len(found)} SI connections")
    return start + found[0].start(1), start + found[0].end(1), found[0].group(1)


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.v"
    chains = sys.argv[2] if len(sys.argv) > 2 else "build/pnr/scan_chains.txt"

    # Pick four flops in the middle of one chain
    members = []
    with open(chains) as text:
        for line in text:
            words = line.split()
            if len(words) >= 3 and not words[0].startswith("#") and int(words[0]) == CHAIN:
                members.append((int(words[1]), words[2]))
    members.sort()
    first = len(members) // 2
    if first + LOOP >= len(members):
        sys.exit(f"loop_scan_link: chain {CHAIN} in {chains} is too short")
    head = members[first][1]
    follower = members[first + LOOP][1]

    # Swap the scan inputs of the first flop and of the one after the loop
    # The last flop of the four then feeds the first, and the chain skips them.
    with open(netlist) as text:
        content = text.read()
    head_start, head_end, head_net = si_connection(content, head, netlist)
    follower_start, follower_end, follower_net = si_connection(content, follower, netlist)
    edits = sorted([(head_start, head_end, follower_net), (follower_start, follower_end, head_net)], reverse=True)
    for start, end, net in edits:
        content = content[:start] + net + content[end:]
    with open(netlist, "w") as out:
        out.write(content)
    print(f"loop_scan_link: flops {first} to {first + LOOP - 1} of chain {CHAIN} closed into a loop through "
          f"{head} in {netlist}")


if __name__ == "__main__":
    main()
