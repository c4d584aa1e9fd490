#!/usr/bin/env python3
# Raise a clock's minimum period in a timing model

import re
import sys

path, clock, period = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
changed = 0


# Rewrite the values of each minimum_period constraint of the clock pin
def raise_block(found):
    global changed
    body = found.group(0)
    if "minimum_period" not in body or f'related_pin : "{clock}"' not in body:
        return body
    changed += 1
    return re.sub(r'values\("[^"]*"\)', f'values("{period}")', body)


text = re.sub(r"timing\s*\(\s*\)\s*\{.*?\n\s*\}\s*\n\s*\}\s*\n", raise_block, text, flags=re.S)
if not changed:
    sys.exit(f"raise_model_period: no minimum period of {clock} in {path}")
open(path, "w").write(text)
print(f"raise_model_period: set {changed} minimum periods of {clock} in {path} to {period} ps")
