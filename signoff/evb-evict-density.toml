# The kit's density rules on release 1.4's GDS, judged as for release 1.3 in the evb-density variant.
include = ["signoff/evb-evict.toml"]

[decks]
density = true
