# Before detailed routing

# Fill the rows before routing, which leaves the fill clean
filler_placement $::env(FILL_CELLS)
check_placement
