# The block's configuration with the kit's extra DRC rules on, for a run of the drc check alone
# (signoff run signoff/otranto_extra.toml --only drc --out ...). Release 1.0's sign-off leaves these
# rules out, as the command does for any release over 10,000 cells; run 17's record gives their
# result.
include = "signoff/otranto.block.toml"
name = "otranto-extra"
design = "design.json"

[files]
synth = "build/otranto/synth/otranto.v"
def = "build/otranto/final.def"
gds = "build/otranto/final.gds"

[decks]
extra_rules = true
