# Barred cells at the floorplan

# The floorplan step repairs timing before it reads the barred cells, so it
# could swap flops to SLVT; read the list first.
set_dont_use $::env(DONT_USE_CELLS)
