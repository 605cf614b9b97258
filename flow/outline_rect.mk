# Pyrope-PREC rectangular derivative settings
# Each value here replaces the product's setting of the same name for the derivative alone.

# Floorplan
# The rectangle is sized in the floorplan document by the product's rule (scripts/size_outline.py --shape rect).
# The macro, pin, tap, grid and spare scripts find the outline by query and place the derivative's floorplan on it.
export DIE_AREA = 0 0 178.2 249.48
export CORE_AREA = 1.08 1.08 177.12 248.4
