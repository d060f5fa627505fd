# setup repair after placement
# The design repair builds the reset and scan enable trees, thousands of pins each, as chains of the
# smallest buffers with slews over 1 ns. Timing repair sizes them up before the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# plain names for the scan port buffers
# The stitch names its buffers and their nets after the port bit, with bare brackets. The parasitics
# writer escapes them and the timer then finds no such instance, which leaves the nets unannotated, so
# the brackets become underscores.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![llength [$net getBTerms]] && [regexp {(^|[^\\])\[} $name]} {
    $net rename [string map {[ _ ] {}} $name]
  }
}
