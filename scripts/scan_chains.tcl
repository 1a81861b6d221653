proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers, inverters and the delay cells of hold repair
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads and output ports behind a net, through the buffers, inverters and delay cells that repair puts in, with the
# load count of each net on the way.
proc fan_out {net} {
  set nets {}
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr count
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [repeater_output $inst] ne "NULL"} {
        lappend pending [repeater_output $inst]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [plain $bterm]
      }
    }
    lappend nets $count
  }
  list $nets $loads $ports
}

# Spare flip-flops stay out of the chains until a change uses them, so their scan enable must be tied.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
# Scan flip-flops of the cells, each marked 0 until a chain takes it, and the count of spare flip-flops left out.
proc scan_flop_set {cells} {
  set scan_flops {}
  set spare_flops 0
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      if {[string match spare_* [plain $inst]] && [tied_low [$inst findITerm SCE]]} {
        incr spare_flops
        continue
      }
      dict set scan_flops $inst 0
    }
  }
  list $scan_flops $spare_flops
}

# The flops of a chain from its scan_in port, whether it reaches its scan_out port, and a fault where it forks or
# loops. Each flop taken is marked in the caller's scan flop set.
proc walk_chain {port chain scan_flops_name} {
  upvar $scan_flops_name scan_flops
  set net [$port getNet]
  set flops {}
  set ended 0
  set fault ""
  while {$net ne "NULL"} {
    lassign [fan_out $net] counts loads ports
    set next [lmap iterm $loads {
      if {[[$iterm getMTerm] getName] ne "SCD" || ![dict exists $scan_flops [$iterm getInst]]} continue
      $iterm getInst
    }]
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        set fault "chain $chain forks at [plain $net]"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops $flop]} {
      set fault "chain $chain loops at [plain $flop]"
      break
    }
    dict set scan_flops $flop 1
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  list $flops $ended $fault
}
