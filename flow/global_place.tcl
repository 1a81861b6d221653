source [file join [file dirname [info script]] common.tcl]

open_stage 5_grid

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# combinational cells reached from the given cells through their outputs (or inputs), up to registers and macros
proc logic_cone {cells direction} {
  set cone {}
  set front [dict keys $cells]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          if {[$master isBlock] || [$master isSequential] || [dict exists $cells $cell] || [dict exists $cone $cell]} {
            continue
          }
          dict set cone $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cone
}

# output store
# The placer keeps every other cell out of a region, so the unnamed logic between the store's registers
# and the output register must be members too, or it is pushed out of the band.
set store_cells {}
foreach inst [$block getInsts] {
  foreach pattern $store_instances {
    if {[string match $pattern [plain_name $inst]]} {
      dict set store_cells $inst 1
    }
  }
}
set forward [logic_cone $store_cells forward]
foreach inst [dict keys [logic_cone $store_cells backward]] {
  if {[dict exists $forward $inst]} {
    dict set store_cells $inst 1
  }
}
set store_area 0.0
foreach inst [dict keys $store_cells] {
  set master [$inst getMaster]
  set store_area [expr {$store_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The region is the band between the south bank row and the directory's south macros, centred on the beat
# ports, and the channel below it between the two banks that flank the ports.
set port_x {}
foreach port [get_ports $south_ports] {
  set bbox [[sta::sta_to_db_port $port] getBBox]
  lappend port_x [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
}
set port_centre [expr {([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2}]
set row_top $core_y0
set cluster_bottom $core_y1
set channel_x0 $core_x0
set channel_x1 $core_x1
dict for {name inst} [macro_instances] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$name in $cluster_south} {
    set cluster_bottom [expr {min($cluster_bottom, $y0)}]
  } elseif {$y0 <= $core_y0} {
    set row_top [expr {max($row_top, $y1)}]
    if {$x1 <= $port_centre} {
      set channel_x0 [expr {max($channel_x0, $x1 + $macro_halo)}]
    } elseif {$x0 >= $port_centre} {
      set channel_x1 [expr {min($channel_x1, $x0 - $macro_halo)}]
    }
  }
}
set band_y0 [expr {$row_top + $macro_halo}]
set band_y1 [expr {$cluster_bottom - $macro_halo}]
set channel_area [expr {($channel_x1 - $channel_x0) * ($band_y0 - $core_y0)}]
set band_width [expr {($store_area / $store_density - $channel_area) / ($band_y1 - $band_y0)}]
set band_x0 [expr {$port_centre - $band_width / 2}]
set band_x1 [expr {$port_centre + $band_width / 2}]

set region [odb::dbRegion_create $block output_store]
odb::dbBox_create $region [dbu $band_x0] [dbu $band_y0] [dbu $band_x1] [dbu $band_y1]
odb::dbBox_create $region [dbu $channel_x0] [dbu $core_y0] [dbu $channel_x1] [dbu $band_y0]
set group [odb::dbGroup_create $region output_store]
foreach inst [dict keys $store_cells] {
  $group addInst $inst
}
puts [format "output store: %d cells, %.0f um2, band %.1f to %.1f by %.1f to %.1f um, channel %.1f to %.1f um" \
  [dict size $store_cells] $store_area $band_x0 $band_x1 $band_y0 $band_y1 $channel_x0 $channel_x1]

global_placement -timing_driven -density $place_density

# Later steps place their buffers freely, so the region goes once the store has its place.
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

check_macros
check_supplies floorplan

save_stage 6_global_place
