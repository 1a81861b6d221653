source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros
suppress_message PPL 70

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [microns $origin] [microns $step]
}

# a row of tracks at a pitch, as near a centre as the blocked stretches allow
proc tracks_around {centre count pitch origin step {blocked {}}} {
  set stride [expr {round($pitch / $step)}]
  set first [expr {round(($centre - $origin) / $step) - ($count - 1) * $stride / 2}]
  for {set shift 0} {$shift < 100000} {incr shift} {
    foreach start [list [expr {$first + $shift}] [expr {$first - $shift}]] {
      set positions {}
      for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$origin + ($start + $index * $stride) * $step}]
      }
      set low [lindex $positions 0]
      set high [lindex $positions end]
      set free 1
      foreach stretch $blocked {
        if {$high > [lindex $stretch 0] && $low < [lindex $stretch 1]} {
          set free 0
        }
      }
      if {$free} {
        return $positions
      }
    }
  }
  error "no free tracks near $centre"
}

# links over their banks
# The pins stay clear of the TopMetal1 supply straps, so the link wires can drop straight across the
# north row.
set clearance [expr {$top_strap_width + $top_strap_spacing / 2 + 2 * [lindex [track_grid $link_pin_layer x] 1]}]
set blocked [lmap centre [top_strap_centres] { list [expr {$centre - $clearance}] [expr {$centre + $clearance}] }]
lassign [track_grid $link_pin_layer x] origin step
set column_width [expr {($core_x1 - $core_x0) / $bank_columns}]
for {set link 0} {$link < $link_count} {incr link} {
  set ports {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "link_data\[[expr {8 * $link + $bit}]\]"
  }
  lappend ports "link_k\[$link\]" "link_err\[$link\]"
  set centre [expr {$core_x0 + ($link / 2 + 0.25 + 0.5 * ($link % 2)) * $column_width}]
  set positions [tracks_around $centre [llength $ports] [expr {$link_pin_tracks * $step}] $origin $step $blocked]
  foreach port $ports x $positions {
    place_pin -pin_name $port -layer $link_pin_layer -location [list $x $die_y1] -force_to_die_boundary
  }
}

# core clock
lassign [track_grid $clock_pin_layer x] origin step
set x [tracks_around [expr {($die_x0 + $die_x1) / 2}] 1 $step $origin $step]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $x $die_y1] -force_to_die_boundary

# output beats
set ports [ports_in_order $south_ports]
lassign [track_grid $south_pin_layer x] origin step
set positions [tracks_around [expr {($die_x0 + $die_x1) / 2}] [llength $ports] $south_pin_pitch $origin $step]
foreach port $ports x $positions {
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x $die_y0] -force_to_die_boundary
}

# control, ahb and test
set ports [ports_in_order $west_ports]
lassign [track_grid $west_pin_layer y] origin step
set middle [expr {($die_y0 + $die_y1) / 2}]
set positions [lreverse [tracks_around $middle [llength $ports] $west_pin_pitch $origin $step]]
foreach port $ports y $positions {
  place_pin -pin_name $port -layer $west_pin_layer -location [list $die_x0 $y] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [plain_name $bterm]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 3_pins
