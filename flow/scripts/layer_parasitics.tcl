# wire values by corner
# Sign-off extracts once and times the slow corner with 1.12 times the capacitance and the fast corner
# with 0.88 times it. The estimates take the platform's nominal values, scaled the same way.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] \n]
close $platform_rc
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(-layer \S+|-signal|-clock)\s+-resistance (\S+) -capacitance (\S+)\s*$} \
          $line -> command target resistance capacitance]} {
      continue
    }
    $command -corner $corner {*}$target -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}
source [file join [file dirname [info script]] via_resistance.tcl]
