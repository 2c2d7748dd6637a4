#!/usr/bin/env python3
import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")
folders = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{copy}/{path}" if isinstance(path, str) and path.startswith(folders) else path


for key in ("files", "inc", "model"):
    if isinstance(design.get(key), list):
        design[key] = [moved(path) for path in design[key]]
    else:
        design[key] = moved(design.get(key))
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]

json.dump(design, sys.stdout, indent=2)
print()
