# the main rules, which take about 20 minutes on this die
[decks]
extra_rules = false
