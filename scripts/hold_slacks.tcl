source [file join [file dirname [info script]] .. flow corners.tcl]

# HOLD_SOURCE picks the wires: tree (placement estimates), global (global routes), routed (the flow's own
# extraction), spef (the sign-off's SPEF files, both corners in one session) or alone (one sign-off SPEF
# file, one corner only).
set wires $::env(HOLD_SOURCE)
set stage $::env(HOLD_STAGE)
set table $::env(HOLD_TABLE)

if {$wires eq "alone"} {
  set corner $::env(HOLD_CORNER)
  foreach lib [expr {$corner eq "slow" ? $lib_files : $fast_lib_files}] {
    read_liberty $lib
  }
  read_db $results_dir/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  read_spef [lindex [glob $::env(HOLD_SPEF_DIR)/${corner}_*.spef] 0]
  set timed [list $corner {}]
} else {
  open_corners $stage
  switch $wires {
    tree {
      estimate_parasitics -placement
    }
    global {
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route
      estimate_parasitics -global_routing
    }
    routed {
      read_routed_parasitics hold
    }
    spef {
      foreach corner $corners {
        read_spef -corner $corner [lindex [glob $::env(HOLD_SPEF_DIR)/${corner}_*.spef] 0]
      }
    }
  }
  set timed [concat {*}[lmap corner $corners { list $corner [list -corner $corner] }]]
}

# worst hold or removal slack of every endpoint
set file [open $table w]
foreach {corner option} $timed {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$option] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  dict for {pin slack} $worst {
    puts $file [format "%s\t%s\t%.4f" $corner $pin $slack]
  }
  puts "$wires $corner: [dict size $worst] endpoints, worst hold [format %.3f [worst_slack -min {*}$option]]"
}
close $file

# hold buffers
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "%s: %d hold buffers, %.0f um2" $stage $count $area]
