# DRC as at a release: the kit's main rules. The kit's extra rules are left
# out for a design of over 10,000 cells (sign-off prints this on every run);
# they are run in a run of their own with -D decks=extra.
[decks]
extra_rules = false
