# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps from M5 up to the M8 and M9 mesh, with pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
# The SRAMs draw three quarters of the current, so M5 to M7 are twice as dense as the cells alone would need.
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Space the M6 to M7 cuts to 80 nm, because the default arrays break the V6 spacing rule of the deck.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
# Space the M8 to M9 cuts to 114 nm, because the default arrays break the deck's wire rules.
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macro grid: dense M5 straps cross each SRAM and join its M4 supply bars to the M6 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
