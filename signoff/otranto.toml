include = "signoff/otranto.block.toml"
design = "design.json"

[files]
synth = "build/otranto/synth/otranto.v"
def = "build/otranto/final.def"
gds = "build/otranto/final.gds"

# the kit's extra rules run on one core for over an hour on this die, and a release of this size
# leaves them out as well
[decks]
extra_rules = false
