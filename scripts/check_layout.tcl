# layout objects in microns, for the checks that read a database; ::scale holds its units per micron
proc microns {value} {
  expr {double($value) / $::scale}
}

proc box {object} {
  list [microns [$object xMin]] [microns [$object yMin]] [microns [$object xMax]] [microns [$object yMax]]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list {*}[box $shape] [[$shape getTechLayer] getName]]
    }
  }
  return $shapes
}

# die edges that a shape touches
proc pin_edges {shape} {
  lassign $shape x0 y0 x1 y1
  set edges {}
  if {abs($y1 - $::die_y1) < 0.01} { lappend edges north }
  if {abs($y0 - $::die_y0) < 0.01} { lappend edges south }
  if {abs($x0 - $::die_x0) < 0.01} { lappend edges west }
  if {abs($x1 - $::die_x1) < 0.01} { lappend edges east }
  return $edges
}
