source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 runs along the rails, so each strap lies midway between two rails, clear of the via stacks
# that join the rails to TopMetal1. A strap over a rail would cut that rail off. Supply enters only at
# the ten chip taps, so pdngen makes no pins and the pins are drawn below.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_strap_offset [expr {3.5 * $row_height}]
set core_strap_spacing [expr {7 * $row_height - $core_strap_width}]
set grid [microns [[ord::get_db_tech] getManufacturingGrid]]
set top_strap_pitch [expr {round(($die_x1 - $die_x0) / $top_strap_sets / $grid) * $grid}]
set top_strap_offset [expr {$die_x0 + $top_strap_pitch - $core_x0 - ($top_strap_width + $top_strap_spacing) / 2}]
set top_strap_offset [expr {round($top_strap_offset / $grid) * $grid}]
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset

# One more pair near each end of the core, where the rails would otherwise run some 180 um to the
# first pair.
set edge_offset [expr {$top_strap_edge_inset - ($top_strap_width + $top_strap_spacing) / 2}]
set edge_pitch [expr {round(($core_x1 - $core_x0 - 2 * $top_strap_edge_inset) / $grid) * $grid}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $edge_pitch -offset $edge_offset -number_of_straps 2
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# macro grids
# The SRAM supply pins run upright on Metal4 over the full height, so Metal5 stripes across the macro
# reach every one of them. The grid's halo stays well inside the rows' keep-out, or the first rail
# beside a macro loses its vias to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells {^RM_IHPSG13_} -halo $macro_grid_halo -grid_over_boundary \
  -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins at the chip taps
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set middle [expr {($die_y0 + $die_y1) / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} {
        continue
      }
      if {[microns [$wire yMin]] < $middle && [microns [$wire yMax]] > $middle} {
        lappend straps [list [microns [$wire xMin]] [microns [$wire xMax]]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  for {set tap 0} {$tap < $supply_taps} {incr tap} {
    set target [expr {$die_x0 + (2 * $tap + 1) * ($die_x1 - $die_x0) / (2 * $supply_taps)}]
    set nearest {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$strap]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $top_strap_width + $top_strap_spacing} {
      error "no $net_name strap under the tap at x = $target um"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer [dbu [lindex $nearest 1]] [dbu [expr {$middle - $supply_pin_height / 2}]] \
      [dbu [lindex $nearest 2]] [dbu [expr {$middle + $supply_pin_height / 2}]]
    $bpin setPlacementStatus FIRM
    puts [format "%s pin at x %.2f um for the tap at %.2f um" $net_name \
      [expr {([lindex $nearest 1] + [lindex $nearest 2]) / 2}] $target]
  }
}

check_supplies floorplan

save_stage 5_grid
