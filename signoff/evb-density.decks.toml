# the main rules and density after fill, about half an hour on this die
[decks]
extra_rules = false
density = true
