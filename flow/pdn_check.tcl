# Power grid check

# Stop at the first supply net with an island or an unconnected pin, macros included
foreach net {VDD VSS} {
  check_power_grid -net $net
}
