# Pyrope-PREC cells that no layout step may use

# Flops with Q have no scan twin, and scan flops and clock gates come only from the RTL or the scan script.
# The platform bars every cell with xp in its name. The delay cells HB1xp67 to HB4xp67 come back for the hold
# repair, because one of them gives the hold delay of two or three buffers in less area. Placement bars them again.
XP_FAMILIES = A2O1A1 AOI FILLER HA INV MAJI NAND NOR O2A1O1 OAI XNOR2 XOR2
DONT_USE = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) \
           SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
