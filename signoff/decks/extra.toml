# DRC with the kit's extra rules as well as its main rules, for a run of its
# own: signoff run signoff/pec.toml -D decks=extra --only drc
[decks]
extra_rules = true
