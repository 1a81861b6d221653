# every rule: the extra rules, which take over an hour on this die, and density after fill
[decks]
extra_rules = true
density = true
