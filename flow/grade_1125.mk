# Pyrope-PREC 1.125 GHz grade settings
# Each value here replaces the product's setting of the same name for the grade alone.

# Constraints
# Both modes' constraints read the core period from the environment, 888.8 ps being the short side of 888.89 ps.
export CORE_PERIOD_PS = 888.8
