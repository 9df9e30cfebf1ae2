# Before detailed routing

# Repair on the global routes, then fill
source [file join [file dirname [info script]] route_repair.tcl]

# Fill the rows before routing, which leaves the fill clean
filler_placement $::env(FILL_CELLS)
check_placement
