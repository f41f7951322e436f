include = "signoff/otranto.block.toml"

# the kit's extra rules run on one core for over an hour on this die, and a release of this size
# leaves them out as well
[decks]
extra_rules = false
