#!/usr/bin/env python3
"""Design description of the patched copy, with its sources named from the project's root."""

import json
import sys

design_path, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


# Point the RTL and testbench files at the copy
def moved(path):
    return f"{source_dir}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
