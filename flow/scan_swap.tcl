source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "$scan_enable_port drives nothing"
}

# mux-d flops
# The scan flop has two more pins than the plain one, so the instance is rebuilt under its own name with
# its nets. scan_replace is avoided because it crashes once the grid is built.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped $master_name
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend plain [plain_name $inst]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan version: [lrange $plain 0 9]"
}

dict for {master count} $swapped {
  puts [format "%-18s %6d swapped to %s" $master $count [dict get $scan_flop_map $master]]
}

save_stage 4_scan_swap
