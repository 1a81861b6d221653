# The flow's extraction of a routed database DB into the folder OUT, with the GDS fill as dbFill when FILLS
# names a DEF FILLS section. CUTS=signoff puts the cut layers at the LEF's resistance, as the sign-off's
# parasitics session does, and write_corner_parasitics sources EXTRACTION_HOOK just ahead of the extraction.
source [file join [file dirname [info script]] .. .. flow parasitics.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill
if {[info exists ::env(FILLS)] && $::env(FILLS) ne ""} {
  set layers {}
  set file [open $::env(FILLS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> name x0 y0 x1 y1]} {
      if {![dict exists $layers $name]} {
        dict set layers $name [$tech findLayer $name]
      }
      odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
    }
  }
  close $file
}
puts "fill: [llength [$block getFills]] dbFill in the block"

if {[info exists ::env(CUTS)] && $::env(CUTS) eq "signoff"} {
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
write_corner_parasitics $::env(OUT)
