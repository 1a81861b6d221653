# Positions of the registers without a reset in each scan chain, counted from scan_out (0 for the last flop), as
# the scan shift check's plusargs: their value before the shifted pattern arrives is unknown.
source [file join [file dirname [info script]] scan_chains.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# a reset pin held by a tie cell, directly or through buffers
proc held_by_tie {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![is_repeater $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

lassign [scan_flop_set [$block getInsts]] scan_flops spare_flops
set out [open $::env(SCAN_UNRESET) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [walk_chain [$block findBTerm "scan_in\[$chain\]"] $chain scan_flops] flops ended fault
  if {!$ended || $fault ne ""} {
    error "chain $chain cannot be traced: $fault"
  }
  set positions {}
  set last [expr {[llength $flops] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set flop [lindex $flops $index]
    foreach pin {RESET_B SET_B} {
      set iterm [$flop findITerm $pin]
      if {$iterm ne "NULL" && [held_by_tie $iterm]} {
        lappend positions [expr {$last - $index}]
        puts "chain $chain position [expr {$last - $index}]: [plain $flop] has no reset"
      }
    }
  }
  if {[llength $positions]} {
    puts $out "+unreset_$chain=[join [lsort -integer $positions] ,]"
  }
}
close $out
