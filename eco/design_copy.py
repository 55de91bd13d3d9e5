#!/usr/bin/env python3
# ============================================================================
# design_copy.py  Design file of the patched source copy
# ============================================================================

import json
import sys

design_path, folder = sys.argv[1:3]
with open(design_path) as handle:
    design = json.load(handle)

# Paths into rtl/ and tb/ move to the copy, and every other path stays.
def moved(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
