include = ["signoff/evb.limits.toml", "signoff/evb-block.toml", "signoff/evb-$rules.decks.toml"]
design = "design.json"

# DRC rules: main, or all for the kit's extra rules as well. The density rules run in the evb-density variant.
[vars]
rules = "main"

[files]
synth = "build/synth/evb.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
