import json
import sys

# the design description of the patched copies: every source, bench and data path moves under
# the copies' folder, and the ECO's own testbench cases join the list
source, folder = sys.argv[1:3]
cases = sys.argv[3:]
design = json.load(open(source))
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["inc"] = [f"{folder}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{folder}/{path}" for path in bench[key]]
bench["plusargs"] += [f"+case={name}" for name in cases]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
