# Clock tree preparation

# Leave the SRAM clock pins on their clock gates while the tree is built. The tree builder then counts each gate
# and its macro load, and balances the macro pin with the registers that talk to it.

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
