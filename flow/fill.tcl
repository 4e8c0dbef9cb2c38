# Filler cells, before detailed routing

# The router sees the fillers' rails and routes clean around them. No decap
# cells are used.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
