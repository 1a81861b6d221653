include = ["signoff/evb.limits.toml", "signoff/evb-block.toml", "signoff/evb-main.decks.toml"]
name = "evb-evict"
design = "eco/design.json"

[files]
synth = "build/evict/synth/evb.synth.v"
def = "build/evict/pnr/final.def"
gds = "build/evict/pnr/final.gds"
