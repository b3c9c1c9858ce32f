#!/usr/bin/env python3
import json
import sys

# The patched copy's design.json names its files from the copy. Sign-off runs from the checkout, so
# the copy's RTL, bench and model are named from there, and the released test cases and spec stay.
path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
