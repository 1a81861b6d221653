# held wires
# The router rips up and moves the wires of neighbouring nets near the edit, whatever their wire type or
# dont_touch mark. Every other net near the edit is therefore made special for the route, with its shapes
# copied as special wires, which the router leaves alone, and its own wire is detached and put back
# afterwards unchanged. The spare's output was open when the block was routed, so wires may pass over its
# pin. A net with a Metal2 shape there is left free, or the router finds no access point for the pin.
proc hold_nets {windows frees skip} {
  set held {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $skip} {
      continue
    }
    set box [$wire getBBox]
    set near 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set boxes {}
    set over 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend boxes [list $via {*}[$shape getViaXY]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$::min_routing_layer in $layers} {
        foreach free $frees {
          lassign $free free_x0 free_y0 free_x1 free_y1
          if {[$shape xMax] > $free_x0 && [$shape xMin] < $free_x1 && [$shape yMax] > $free_y0 \
              && [$shape yMin] < $free_y1} {
            set over 1
          }
        }
      }
      if {$over} {
        break
      }
    }
    if {$over} {
      lappend ::freed [$net getName]
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $special {*}$box NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Routes the changed nets with the other nets near them held, and gives the held count, the router's markers
# and the antenna faults. Cells, fill and diodes stay as they are, so antenna faults are reported and not
# repaired. The nets left free over spare outputs are in ::freed.
proc route_held {name windows frees skip} {
  set ::freed {}
  set held [hold_nets $windows $frees $skip]
  set drc_report $::reports_dir/${name}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
  release_nets $held
  set antennas [check_antennas -report_file $::reports_dir/${name}_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  list [llength $held] $markers $antennas
}
