set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set pin_layer Metal4
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track [expr {[$layer getPitchX] / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth 1.0

# bits of a port, lowest first, found in the block
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $pattern"
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc place_row {names left pitch y} {
  upvar pin_layer pin_layer track track pin_width pin_width pin_depth pin_depth
  set x $left
  foreach name $names {
    set on_track [expr {round($x / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list $on_track $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# north edge: column bus in the driver strip's order
# Data bit 0 is at the west end, and the beat fields follow bit 127, so the pins spread evenly over the
# whole edge, one per driver-strip group above.
set north {}
foreach port {col_data col_beat col_kind col_valid col_latch} {
  lappend north {*}[port_bits "$port*"]
}
set north_pitch [expr {($die_right - $die_left) / [llength $north]}]
place_row $north [expr {$die_left + $north_pitch / 2}] $north_pitch $die_top

# south edge: broadcast and slot inputs west of the clock, status and test east of it
set west_group {}
foreach port {partition_index pix_valid pix_line_start pix_row pix_weight pix_code slot_valid slot_kind slot_row} {
  lappend west_group {*}[port_bits "$port*"]
}
set east_group {}
foreach port {rst_core_n scan_mode scan_en scan_in scan_out entry_overrun slot_miss} {
  lappend east_group {*}[port_bits "$port*"]
}
set south_pitch 10.0
set middle [expr {($die_left + $die_right) / 2}]
place_row [concat $west_group clk_core $east_group] \
  [expr {$middle - [llength $west_group] * $south_pitch}] $south_pitch $die_bottom
