# Filler and decap cells in every gap of the rows

filler_placement $::env(FILL_CELLS)
check_placement -verbose
