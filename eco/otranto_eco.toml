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
except = [
  "u_ring._3125_",
  "u_ring._3129_",
  "u_ring._3132_",
  "u_ring._3136_",
  "u_ring._3139_",
  "u_ring._3142_",
  "u_ring._3145_",
  "u_ring._3148_",
  "u_ring._3150_",
  "u_ring._3151_",
  "u_ring._3155_",
  "u_ring._3158_",
  "u_ring._3159_",
  "u_ring._4103_",
  "u_ring._4104_",
  "u_ring._4105_",
  "u_ring._4106_",
]
reason = "the ECO removes the gates of the changed registers' old cones that nothing reads any more"

# the cones hold 36 cells that the start database lacks
[[goal]]
figure = "cells_added"
max = 72

[[goal]]
figure = "cells_moved"
max = 0
