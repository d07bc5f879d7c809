# the barred cells, for the repairs that don't set them themselves (the floorplan's and the one
# after placement), so that flops and clock gates stay LVT
set_dont_use $::env(DONT_USE_CELLS)
