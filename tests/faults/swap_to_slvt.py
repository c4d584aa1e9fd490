#!/usr/bin/env python3
# Swap every cell of the routed layout that has an SLVT twin to it, which breaks the SLVT share

import os
import re
import sys

LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                   "asap7sc7p5t_28_SL_1x_220121a.lef")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.def"
    with open(LEF) as text:
        slvt = set(re.findall(r"^MACRO (\S+)", text.read(), re.M))
    if not slvt:
        sys.exit(f"swap_to_slvt: no SLVT cells read from {LEF}")
    with open(path) as text:
        content = text.read()

    # Rename the masters in the component lines only
    swapped = 0

    def swap(match):
        nonlocal swapped
        twin = match.group(2) + "SL"
        if twin not in slvt:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{twin} "

    head, section = content.split("\nCOMPONENTS ", 1)
    section, tail = section.split("END COMPONENTS", 1)
    section = re.sub(r"^(\s+- \S+ )(\S+_ASAP7_75t_)(?:R|L) ", swap, section, flags=re.M)
    if swapped == 0:
        sys.exit(f"swap_to_slvt: no cell swapped in {path}")
    with open(path, "w") as out:
        out.write(head + "\nCOMPONENTS " + section + "END COMPONENTS" + tail)
    print(f"swap_to_slvt: swapped {swapped} cells to SLVT in {path}")


if __name__ == "__main__":
    main()
