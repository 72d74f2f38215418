# Fill cells

# Fill the rows once the antennas are repaired, and connect the supplies
# The platform's own fill step connects no supply pins, so it is left without cells.
filler_placement $::env(DRW_FILL_CELLS)
global_connect
