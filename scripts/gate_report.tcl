source [file join [file dirname [info script]] report_common.tcl]

set_thread_count $::env(THREADS)
set output $::env(GATE_REPORT)
set new_gates $::env(GATE_NEW)
set spef_file $::env(NETWORK_SPEF)
set database $::env(NETWORK_DB)

read_network_view $spef_file $::env(NETWORK_LIBS) {}

set block [ord::get_db_block]

# clock gates and the setup slack of their enables
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "$database holds no clock gate"
}
set slacks {}
set gate_pins {}
foreach inst $gates {
  set pin [sta::db_to_sta_pin [$inst findITerm GATE]]
  lappend gate_pins $pin
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack]} {
    error "no setup slack at [$inst getName]/GATE"
  }
  lappend slacks [list [plain [$inst getName]] $slack]
}
set slacks [lsort -real -index 1 $slacks]

# leaves, traced forward from each gate's output through the tree's buffers and inverters
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]}
}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
set leaf_gate {}
set registers_behind {}
foreach inst $gates {
  set name [plain [$inst getName]]
  set frontier [list [output_net $inst]]
  set registers 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach load [clock_loads $net] {
      if {[is_register $load]} {
        incr registers
        set drives_register 1
      } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] \
          || [string match sg13g2_inv_* [[$load getMaster] getName]]} {
        lappend frontier [output_net $load]
      }
    }
    if {$drives_register} {
      dict set leaf_gate [$net getName] $name
    }
  }
  dict set registers_behind $name $registers
}

# every leaf net of the register tree, gated or not
set leaves_all 0
set leaves_gated 0
set sinks_ungated 0
foreach net [$block getNets] {
  set sinks 0
  foreach load [clock_loads $net] {
    if {[is_register $load]} {
      foreach iterm [$load getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isClocked]} {
          incr sinks
        }
      }
    }
  }
  if {$sinks == 0} {
    continue
  }
  incr leaves_all
  if {[dict exists $leaf_gate [$net getName]]} {
    incr leaves_gated
  } else {
    incr sinks_ungated $sinks
  }
}

set lines [list "database $database" "parasitics $spef_file" "slow corner, [file tail $::env(NETWORK_SDC)]" ""]
lappend lines [format "clock gates %d, worst enable slack %+.3f ns at %s" [llength $gates] [lindex $slacks 0 1] \
  [lindex $slacks 0 0]]
lappend lines [format "register clock leaves %d, %d behind a clock gate, %d register clock pins on ungated leaves" \
  $leaves_all $leaves_gated $sinks_ungated] ""
lappend lines [format "%-56s %9s %9s" "new clock gate" "slack ns" registers]
set matched 0
foreach item $slacks {
  lassign $item name slack
  foreach pattern $new_gates {
    if {[string match $pattern $name]} {
      lappend lines [format "%-56s %+9.3f %9d" $name $slack [dict get $registers_behind $name]]
      incr matched
      break
    }
  }
}
if {$matched == 0} {
  error "no clock gate matches $new_gates"
}
lappend lines "" "worst enable path"
set file [open $output w]
puts $file [join $lines \n]
close $file
report_checks -path_delay max -to $gate_pins -format full_clock_expanded -digits 3 >> $output
