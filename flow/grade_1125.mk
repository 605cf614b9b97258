# Pyrope-PREC 1.125 GHz grade settings
# Each value here replaces the product's setting of the same name for the grade alone.

# Constraints
# Both modes' constraints read the core period from the environment, 888.8 ps being the short side of 888.89 ps.
export CORE_PERIOD_PS = 888.8

# Clock tree, repair and threshold voltage recovery
# The product's settings stand. Its repair margins and the recovery floor are fixed amounts in ps that cover the
# step from the estimates to the extraction, which does not scale with the period, and its tree targets (60 ps of
# slew, 30 ps of skew) are set by the clock slew limit and the port budgets, which stay as they are.
