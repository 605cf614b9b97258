# Placement cell restrictions

# Keep the delay cells out of port buffering and the placer's buffering, which would take them as the smallest
# buffers. They are freed for the hold repair after the clock tree.
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
