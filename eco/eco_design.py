#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

source, copy_dir, target = sys.argv[1:4]
design = json.load(open(source))

# Point the RTL, the bench and the model at the patched copy
design["files"] = [f"{copy_dir}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{copy_dir}/{path}" for path in design["bench"]["inc"]]
design["model"] = f"{copy_dir}/{design['model']}"

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: wrote {target} for the sources in {copy_dir}")
