source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
read_libraries
read_db $results_dir/final.odb
set block [ord::get_db_block]

proc lib_cell {inst} {
  get_lib_cells -quiet */[[$inst getMaster] getName]
}

proc is_buffer {inst} {
  set cell [lib_cell $inst]
  expr {[llength $cell] && [get_property $cell is_buffer]}
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin is_clock]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# A leaf's clock is the port at the top of its tree, and its gate the nearest clock gate above it.
proc clock_source {inst} {
  set gate none
  set seen {}
  while {1} {
    if {[dict exists $seen [$inst getName]]} {
      return [list loop $gate]
    }
    dict set seen [$inst getName] 1
    set cell [lib_cell $inst]
    if {[llength $cell] && [get_property $cell is_clock_gate]} {
      if {$gate eq "none"} {
        set gate [plain_name $inst]
      }
      set input [clock_iterm $inst]
    } else {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    }
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none $gate]
    }
    set net [$input getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [plain_name [lindex $bterms 0]] $gate]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return [list none $gate]
    }
  }
}

# register-tree leaves with room for another sink
set leaves {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $leaves [$driver getName]] || ![is_buffer $driver]} {
    continue
  }
  set sinks [sink_count $net]
  if {$sinks < $clock_cluster_size} {
    dict set leaves [$driver getName] [list $driver $sinks {*}[centre $driver] {*}[clock_source $driver]]
  }
}
puts "register-tree leaves with fewer than $clock_cluster_size sinks: [dict size $leaves]"

# DEF's names for the orientations
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

proc nearest_leaf {x y ungated} {
  set best {}
  set best_distance 1e12
  dict for {leaf item} $::leaves {
    lassign $item driver sinks leaf_x leaf_y clock gate
    if {$ungated && $gate ne "none"} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register-tree leaf has room near $x $y"
  }
  lassign $best driver sinks leaf_x leaf_y clock gate
  list [plain_name $driver] $clock $gate $sinks [format %.1f $best_distance]
}

# Each spare flip-flop gets its nearest leaf and, since most leaves hang below a clock gate, also its nearest
# leaf of a clock that no gate stops. Distances are Manhattan, centre to centre.
set lines [list [join {
  instance cell x_um y_um orientation group
  clock_leaf leaf_clock leaf_gate leaf_sinks leaf_distance_um
  ungated_leaf ungated_clock ungated_sinks ungated_distance_um used_by
} ,]]
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
}]]
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_} $name -> group]} {
    error "$name is no spare cell of a group"
  }
  lassign [$inst getLocation] x y
  set fields [list $name [[$inst getMaster] getName] [format %.2f [microns $x]] [format %.2f [microns $y]] \
    [dict get $def_orient [$inst getOrient]] $group]
  set cell [lib_cell $inst]
  if {[llength $cell] && [get_property $cell is_sequential]} {
    lappend fields {*}[nearest_leaf {*}[centre $inst] 0]
    lassign [nearest_leaf {*}[centre $inst] 1] leaf clock gate sinks distance
    lappend fields $leaf $clock $sinks $distance
  } else {
    lappend fields {} {} {} {} {} {} {} {} {}
  }

  # a spare that a change on the metal layers has used drives a net
  set used_by {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_tie_* [[$iterm getNet] getName]]} {
      set used_by [plain_name [$iterm getNet]]
    }
  }
  lappend fields $used_by
  lappend lines [join $fields ,]
}
if {[llength $spares] == 0} {
  error "final.odb holds no spare cell"
}

set file [open $views_dir/${design}_spare_cells.csv w]
puts $file [join $lines \n]
close $file
puts "spare cells: [llength $spares] listed in ${design}_spare_cells.csv"
