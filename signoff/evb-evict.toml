include = ["signoff/evb.limits.toml", "signoff/evb-block.toml", "signoff/evb-$rules.decks.toml"]
name = "evb-evict"
design = "eco/design.json"

# DRC rules: main, or all for the kit's extra rules as well. The density rules run in the evb-evict-density variant.
[vars]
rules = "main"

[files]
synth = "build/evict/synth/evb.synth.v"
def = "build/evict/pnr/final.def"
gds = "build/evict/pnr/final.gds"

# Release 1.4 starts from release 1.3's routed layout, rebuilt from its commit, and changes only wiring.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
# the layers that the change leaves as they are: TopMetal1 with the grid's straps and its vias
layers = ["TopVia1", "TopMetal1"]
reason = "EVICT_ERR is made on the metal layers alone: spare cells of release 1.3 are rewired and no cell is added, removed, resized or moved"

# The change must start from the masks of release 1.3 as released, not from a rebuild that a tool or thread
# count moved, so the rebuilt base's layer record must equal the committed one.
[[rebuilt]]
committed = "eco/evb_base_layers.txt"
built = "build/evict/base/evb_base_layers.txt"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 27 nets that the change connects (20 of its logic and 7 spare buffers' outputs) and the 13 tie nets that
# its 15 spare cells leave, as the specification derives them; every other net near the change is held
[[goal]]
figure = "nets_rerouted"
max = 40
