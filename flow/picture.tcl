# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF)

# Drop the power grid from this copy, so that the placement stays readable
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 0.2 $::env(IMAGE)
puts "picture: $::env(IMAGE)"
