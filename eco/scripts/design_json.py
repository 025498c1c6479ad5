#!/usr/bin/env python3
"""Design description of the patched copy"""

import json
import os
import sys

design_path, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


# Name the copy's RTL and testbench from the project's root
def moved(path):
    return f"{source_dir}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Stop on a file that the copy lacks
missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
if missing:
    sys.exit(f"design description: missing in the copy: {' '.join(missing)}")
print(f"design description: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {source_dir}",
      file=sys.stderr)
json.dump(design, sys.stdout, indent=2)
print()
