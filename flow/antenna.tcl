# Antenna repair on the global route

# Diodes go in against a ratio 20% below the limit, because detailed routes
# come out longer than their guides, and every repair after detailed routing
# costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
