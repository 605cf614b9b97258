# Extraction of the routed layout

set platform $::env(PLATFORM_DIR)

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Set the via resistances of the platform
# One library gives the units for the platform's values, which are per cut in kilohms.
read_liberty $::env(EXTRACT_UNITS_LIB)
source $platform/setRC.tcl

# Extract with the platform's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote [file tail $::env(EXTRACT_SPEF)]"
