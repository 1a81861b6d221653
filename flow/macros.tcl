source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set macros [macro_instances]

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# bank rows
set column_width [expr {($core_x1 - $core_x0) / $bank_columns}]
set banks {}
dict for {name inst} $macros {
  if {[regexp $bank_pattern $name -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 2 * $bank_columns} {
  error "found [dict size $banks] banks, expected [expr {2 * $bank_columns}]"
}
dict for {bank inst} $banks {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set column [expr {$bank / 2}]
  set x [snap [expr {$core_x0 + ($column + 0.5) * $column_width - $width / 2}] $site_width $core_x0]
  if {$bank % 2 == 0} {
    set y [snap [expr {$core_y1 - $height}] $row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  }
}

# directory cluster
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
foreach {side names orientation} [list north $cluster_north R0 south $cluster_south MX] {
  set row_width [expr {$cluster_spacing * ([llength $names] - 1)}]
  foreach name $names {
    if {![dict exists $macros $name]} {
      error "directory macro $name not found"
    }
    set row_width [expr {$row_width + [microns [[[dict get $macros $name] getMaster] getWidth]]}]
  }
  set x [expr {$core_middle - $row_width / 2}]
  foreach name $names {
    set master [[dict get $macros $name] getMaster]
    set height [microns [$master getHeight]]
    if {$side eq "north"} {
      set y [snap [expr {$band_middle + $cluster_gap / 2}] $row_height $core_y0]
    } else {
      set y [snap [expr {$band_middle - $cluster_gap / 2 - $height}] $row_height $core_y0]
    }
    place_macro -macro_name [[dict get $macros $name] getName] \
      -location [list [snap $x $site_width $core_x0] $y] -orientation $orientation -exact
    set x [expr {$x + [microns [$master getWidth]] + $cluster_spacing}]
  }
}

dict for {name inst} $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
dict for {name inst} $macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  create_blockage -region [list \
    [expr {max($x0 - $macro_halo, $core_x0)}] [expr {max($y0 - $macro_halo, $core_y0)}] \
    [expr {min($x1 + $macro_halo, $core_x1)}] [expr {min($y1 + $macro_halo, $core_y1)}]]
}

# channel mouths
if {$channel_soft_blockage} {
  set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
  set north_banks {}
  dict for {bank inst} $banks {
    if {$bank % 2 == 0} {
      lappend north_banks [box_microns [$inst getBBox]]
    }
  }
  set north_banks [lsort -real -index 0 $north_banks]
  foreach west [lrange $north_banks 0 end-1] east [lrange $north_banks 1 end] {
    set x0 [expr {[lindex $west 2] + $macro_halo}]
    set x1 [expr {[lindex $east 0] - $macro_halo}]
    create_blockage -soft -region [list $x0 $core_y0 $x1 [expr {$core_y0 + $bank_height + $macro_halo}]]
    create_blockage -soft -region [list $x0 [expr {$core_y1 - $bank_height - $macro_halo}] $x1 $core_y1]
  }
}

check_macros

# channels
set faults 0
foreach row {0 1} {
  set boxes {}
  dict for {bank inst} $banks {
    if {$bank % 2 == $row} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    puts [format "channel %.1f um" $channel]
    if {$channel < $min_channel} {
      incr faults
    }
  }
}
if {$faults} {
  error "$faults bank channels are narrower than $min_channel um"
}

save_stage 2_macros
