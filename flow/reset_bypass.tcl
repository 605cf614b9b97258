# Reset bypass repair

# Synthesis maps the scan bypass multiplexer of a reset synchronizer to an OA222 with a consensus term,
# (~s | r)(s | q)(r | q). The third term is redundant, but with scan_mode held at 0 it still leaves the raw
# reset structurally on the synchronized reset net, so the multiplexer is rebuilt as an AO22 and kept.
set block [ord::get_db_block]
set scan_mode [[$block findBTerm scan_mode] getNet]

# Find the inverted scan_mode
set scan_mode_n ""
foreach iterm [$scan_mode getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set scan_mode_n [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Return the net on the other input of the OR term that holds net
proc partner {inst net} {
  foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
    lassign $pair first second
    if {[[$inst findITerm $first] getNet] eq $net} {
      return [list $pair [[$inst findITerm $second] getNet]]
    }
    if {[[$inst findITerm $second] getNet] eq $net} {
      return [list $pair [[$inst findITerm $first] getNet]]
    }
  }
  return {}
}

set rebuilt 0
set ao22 [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
foreach iterm [$scan_mode getITerms] {
  set inst [$iterm getInst]
  if {$scan_mode_n eq "" || ![string match OA222* [[$inst getMaster] getName]]} {
    continue
  }
  set low [partner $inst $scan_mode]
  set high [partner $inst $scan_mode_n]
  if {$low eq "" || $high eq ""} {
    continue
  }
  lassign $low low_pair synced
  lassign $high high_pair raw
  set pairs {{A1 A2} {B1 B2} {C1 C2}}
  set third [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $pairs $low_pair] $high_pair]
  if {[llength $third] != 1} {
    continue
  }
  lassign [lindex $third 0] first second
  set third_nets [lsort [list [[$inst findITerm $first] getNet] [[$inst findITerm $second] getNet]]]
  if {$third_nets ne [lsort [list $raw $synced]]} {
    continue
  }

  # Replace (~s | r)(s | q)(r | q) by s r | ~s q
  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create $block $ao22 $name]
  [$mux findITerm A1] connect $scan_mode
  [$mux findITerm A2] connect $raw
  [$mux findITerm B1] connect $scan_mode_n
  [$mux findITerm B2] connect $synced
  [$mux findITerm Y] connect $output
  $mux setDoNotTouch 1
  puts "reset bypass: $name rebuilt as AO22, driving [$output getName]"
  incr rebuilt
}
puts "reset bypass: $rebuilt multiplexers rebuilt"
