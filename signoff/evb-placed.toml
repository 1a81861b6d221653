# The sign-off's power step on a layout stage, given with -D def=PATH. On a placed stage the step stops
# at its extraction ("extraction found no routed net"), because it reads extracted wires only.
include = ["signoff/evb.limits.toml", "signoff/evb-block.toml", "signoff/evb-main.decks.toml"]
design = "design.json"

[vars]
def = "build/pnr/11_tree_repair.def"

[files]
def = "$def"
