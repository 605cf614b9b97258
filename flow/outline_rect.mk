# Pyrope-PREC rectangular derivative settings
# Each value here replaces the product's setting of the same name for the derivative alone.

# Floorplan
# The rectangle is sized in the floorplan document by the product's rule (scripts/size_outline.py --shape rect).
# The macro, pin, tap, grid and spare scripts find the outline by query and place the derivative's floorplan on it.
export DIE_AREA = 0 0 178.2 249.48
export CORE_AREA = 1.08 1.08 177.12 248.4

# Placement
# The derivative's first layout (run d01_rect) drew 0.22 mW more than the L on the same workload, nearly all of it
# in repair buffers, clock buffers and longer nets of the array spread over the middle band. Placing at 0.65 in
# place of 0.55 took the data path back to the L's power and left only the clock tree above it.
export PLACE_DENSITY = 0.65
