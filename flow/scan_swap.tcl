# SCAN ENABLE NET
set scan_enable_bterm [$block findBTerm scan_en]
if {$scan_enable_bterm eq "NULL" || [$scan_enable_bterm getNet] eq "NULL"} {
  error "scan: the block has no scan_en port with a net"
}
set scan_enable_net [$scan_enable_bterm getNet]

# FLOPS AND THEIR SCAN TWINS
# A flop sg13g2_dfX becomes sg13g2_sdfX with the same pins plus SCD and SCE. Until the
# chains are stitched, SCE takes scan_en and SCD takes the flop's own Q, which loads Q as
# the next flop of its chain will.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df[a-z0-9_]+)$} [[$inst getMaster] getName] -> base]} {
    lappend flops $inst
  }
}

set scan_flop_count 0
foreach inst $flops {
  set inst_name [$inst getName]
  set base_name [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $base_name sg13g2_s]]
  if {$twin eq "NULL"} {
    error "scan: $base_name ($inst_name) has no scan twin"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set q_iterm [$scan_inst findITerm Q]
  if {[$q_iterm getNet] eq "NULL"} {
    $q_iterm connect [odb::dbNet_create $block "scan_q_$scan_flop_count"]
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect [$q_iterm getNet]
  incr scan_flop_count
}

# NO PLAIN REGISTER LEFT
set plain_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]]} {
    lappend plain_registers [$inst getName]
  }
}
if {[llength $plain_registers] > 0} {
  error "scan: registers without a scan twin: [lrange $plain_registers 0 9]"
}
puts "scan: $scan_flop_count flops swapped for their scan twins"
