#!/usr/bin/env python3
# Hold buffers on the rerouted scan links

import re
import sys
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_links.py SWAP_PLAN HOLD_LINKS")
    plan_path, links_path = sys.argv[1:]
    plan = Path(plan_path).read_text()
    links = [line.strip() for line in Path(links_path).read_text().splitlines() if line.strip()]

    # Find the planned additions and the register inputs that already get a hold buffer
    found = re.search(r"^set eco_add \{\n(.*?)^\}\n", plan, re.M | re.S)
    if not found:
        sys.exit(f"hold_links: FAIL, {plan_path} has no eco_add list")
    buffered = set(re.findall(r"\bhold \{?([^{}\s]+)\}?\}", found.group(1)))

    # Add a buffer ahead of each link that the tree step left under the hold margin
    entries = []
    for index, endpoint in enumerate(links, 1):
        if not re.fullmatch(r"[^\s{}\\]+/SI|[^\s{}\\]+/D", endpoint):
            sys.exit(f"hold_links: FAIL, cannot read the register input {endpoint!r}")
        if endpoint in buffered:
            print(f"hold_links: {endpoint} already has a hold buffer in the plan")
            continue
        entries.append(f"  {{link_{index} {BUFFER} hold {{{endpoint}}}}}\n")
        print(f"hold_links: buffer link_{index} ahead of {endpoint}")
    start = found.start(1) + len(found.group(1))
    Path(plan_path).write_text(plan[:start] + "".join(entries) + plan[start:])
    print(f"hold_links: {len(entries)} hold buffers added to {plan_path}")


if __name__ == "__main__":
    main()
