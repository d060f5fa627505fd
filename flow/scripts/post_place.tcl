# setup repair after placement
# The design repair builds the reset and scan enable trees, thousands of pins each, as chains of the
# smallest buffers with slews over 1 ns. Timing repair sizes them up before the clock tree is built.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
