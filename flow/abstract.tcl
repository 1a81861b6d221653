source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $results_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# netlists
write_verilog -remove_cells $fill_cells $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${design}_pg.v

# pin shapes as placed, by layer, in database units
set pin_shapes {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pin_shapes [[$box getTechLayer] getName] $shape
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_shapes [plain_name $bterm] [list [[$box getTechLayer] getName] {*}$shape]
      }
    }
  }
}

set raw_lef $views_dir/$design.raw.lef
write_abstract_lef $raw_lef
set file [open $raw_lef]
set text [read $file]
close $file
file delete $raw_lef

proc lef_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc lef_microns {value} {
  format %.3f [microns $value]
}

# supply pins
# The grid's pins are the chip's taps, so the abstract must give exactly those shapes for VDD and VSS.
dict for {net shapes} $supply_shapes {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "the abstract has no pin $net"
  }
  set written {}
  foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
    lappend written [list $layer [lef_dbu $x0] [lef_dbu $y0] [lef_dbu $x1] [lef_dbu $y1]]
  }
  if {[lsort $written] ne [lsort $shapes]} {
    error "the abstract gives $net as [llength $written] shapes, the design has [llength $shapes] pins"
  }
}

# obstructions
set obs_at [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND $design" $text $obs_at]
if {$obs_at < 0 || $obs_end < 0} {
  error "the abstract has no obstructions"
}
set obstructions {}
set layer ""
foreach line [split [string range $text $obs_at $obs_end] \n] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER { set layer [lindex $words 1] }
    RECT {
      dict lappend obstructions $layer [lmap value [lrange $words 1 4] { lef_dbu $value }]
    }
    OBS - END - "" {}
    default { error "unexpected obstruction line: $line" }
  }
}

proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $cx0)}]
  set mx1 [expr {min($x1, $cx1)}]
  if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
  return $pieces
}

# The writer grows the wiring into blocks that cover the pins, the supply pins on their straps as well.
# Each pin is cleared on its own layer by that layer's spacing, which holds only the pin's own wire, since
# the router kept every other net at least that far away.
set cleared 0
dict for {layer_name shapes} $pin_shapes {
  if {![dict exists $obstructions $layer_name]} {
    continue
  }
  set spacing [[$tech findLayer $layer_name] getSpacing]
  set boxes [dict get $obstructions $layer_name]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set cut [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    set kept {}
    foreach box $boxes {
      set pieces [subtract $box $cut]
      if {$pieces ne [list $box]} {
        incr cleared
      }
      lappend kept {*}$pieces
    }
    set boxes $kept
  }
  dict set obstructions $layer_name $boxes
}
puts "abstract: $cleared obstructions cut back from the pins"

set lines {}
dict for {layer_name boxes} $obstructions {
  lappend lines "    LAYER $layer_name ;"
  foreach box $boxes {
    lappend lines "     RECT  [join [lmap value $box { lef_microns $value }] { }] ;"
  }
}
set text "[string range $text 0 $obs_at]  OBS\n[join $lines \n][string range $text $obs_end end]"

set file [open $views_dir/$design.lef w]
puts -nonewline $file $text
close $file
