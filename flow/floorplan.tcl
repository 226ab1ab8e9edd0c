# CELL CHOICE
# Floorplan timing repair runs before any stage sets the flow's dont-use list, which also
# keeps repair off the clock gates.
set_dont_use $::env(DONT_USE_CELLS)
