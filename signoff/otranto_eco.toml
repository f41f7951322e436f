# Release 1.2: the ECO on release 1.1's routed database (eco/), with the patched copies of the RTL,
# the testbench and its cases that make writes under the build folder
include = "signoff/otranto.block.toml"
name = "otranto-eco"
design = "$root/otranto_eco/design.json"

[vars]
root = "build"

[files]
synth = "$root/otranto_eco/synth/otranto.v"
def = "$root/otranto_eco/final.def"
gds = "$root/otranto_eco/final.gds"

[decks]
extra_rules = false

[frozen]
start = "$root/otranto/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]
except = []
reason = "the ECO removes the gates of the changed registers' old cones that nothing reads any more"

[[goal]]
figure = "cells_moved"
max = 0
