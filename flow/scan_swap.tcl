# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same drive and Vt. Both give QN, so the function is unchanged.
# The reset synchronizers stay plain, because scan_mode bypasses them.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_core_reset_sync.*} $name] || [string match {u_fabric_reset_sync.*} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  # Rebuild the instance, because the scan flop has two pins more and cannot take over the plain one in place
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept synchronizer flops kept"
