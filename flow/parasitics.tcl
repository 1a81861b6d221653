# The sign-off's slow corner extracts 12% more capacitance than nominal, its fast corner 12% less, and its
# typical corner nominal.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

# Wire values for estimates come from the project's table. The sign-off extracts its slow corner with
# capacitance raised by the factor in extraction_scale and its fast corner with it lowered, so estimates
# take the same factors.
set wire_values_file [file join [file dirname [info script]] wire_values.tcl]

proc read_wire_values {{corners {}}} {
  set file [open $::wire_values_file]
  set lines [split [read $file] \n]
  close $file
  foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
    set scale [dict get $::extraction_scale $corner]
    foreach line $lines {
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
      }
      if {[llength $corners]} {
        lappend words -corner $corner
      }
      {*}$words
    }
  }
}

# a hook file that make names in an environment variable, sourced in the caller's scope
proc source_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel 1 [list source $::env($variable)]
  }
}

# Extracted wires, written once and read by each corner with its capacitance factor, as the sign-off
# reads them. The router's current engine reads TopMetal1 and every via higher than the sign-off, so make
# can name a hook file that sets the extraction up first.
proc write_corner_parasitics {directory} {
  file mkdir $directory
  source_hook EXTRACTION_HOOK
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $directory/nominal.spef
  set file [open $directory/nominal.spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::extraction_scale {
    write_scaled_spef $text $directory/nominal.spef $scale $directory/$corner.spef
  }
}

# a copy of a SPEF's text with its capacitance unit scaled, as the sign-off scales its corners
proc write_scaled_spef {text source scale path} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit of 1 PF in $source"
  }
  set file [open $path w]
  puts -nonewline $file $scaled
  close $file
}

proc read_corner_parasitics {directory corners} {
  foreach corner $corners {
    read_spef -corner $corner $directory/$corner.spef
  }
}

# The nominal extraction read by each corner with its capacitance factor times a wire margin, through
# scaled copies in a scratch folder.
proc read_raised_parasitics {nominal corners wire_margin scratch} {
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $corners {
    set spef $scratch/${corner}_margin.spef
    write_scaled_spef $text $nominal [expr {[dict get $::extraction_scale $corner] * $wire_margin}] $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}
