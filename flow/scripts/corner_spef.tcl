# copy of the nominal extraction for one corner
# Sign-off extracts once and times the slow corner with 1.12 times the capacitance and the fast corner with
# 0.88 times it. The copy carries the corner's factor in its capacitance unit.
proc ::write_corner_spef {nominal corner copy} {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set source [open $nominal]
  set parasitics [read $source]
  close $source
  if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $factor PF" scaled]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set sink [open $copy w]
  puts -nonewline $sink $scaled
  close $sink
}
