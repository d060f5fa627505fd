set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# supplies
# VDDARRAY! of the banks joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# banks and their pin edges
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set master [[lindex $banks 0] getMaster]

# depth of the band of short VDD! stripes along the pin edge, from the macro's own pin shapes
set length [$master getHeight]
set band 0
foreach mpin [[$master findMTerm VDD!] getMPins] {
  foreach shape [$mpin getGeometry] {
    set depth [expr {[$shape yMax] - [$shape yMin]}]
    if {$depth < $length / 2 && $depth > $band} {
      set band $depth
    }
  }
}
set band [expr {$band / double($dbu)}]

# strap pairs on TopMetal1
set strap_width 4.0
set strap_spacing 4.0
set pair [expr {2 * $strap_width + $strap_spacing}]
set array_pairs 3

# Every bank gets one pair centred on its band and three more spread over the array, and every channel
# one pair in its middle. The straps run the whole height, so they also feed both logic strips.
set centres {}
foreach bank $banks {
  set box [$bank getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {[$bank getOrient] eq "R90"} {
    lappend centres [expr {$right - $band / 2}]
    set array_left $left
    set array_right [expr {$right - $band}]
  } else {
    lappend centres [expr {$left + $band / 2}]
    set array_left [expr {$left + $band}]
    set array_right $right
  }
  set step [expr {($array_right - $array_left) / $array_pairs}]
  for {set i 0} {$i < $array_pairs} {incr i} {
    lappend centres [expr {$array_left + ($i + 0.5) * $step}]
  }
}
foreach {west east} $banks {
  lappend centres [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch $rail_pitch -offset 0 -followpins
foreach centre [lsort -real $centres] {
  set offset [expr {round(($centre - $pair / 2 - $core_left) * 100) / 100.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $pair}] -offset $offset -number_of_straps 1
}

# Metal5 over the south logic strip only, since over the banks it would run along their Metal4 stripes
# Each strap lies in the middle of a row, clear of the rails, and joins TopMetal1 alone. A strap over a rail
# with vias down to it stacks cuts along its whole length, which closes Metal2 to Metal4 across the strip.
# The rails are fed by the via stacks under the TopMetal1 straps. The offset gives the first strap's centre.
set row_height [expr {$rail_pitch / 2}]
set m5_width 1.8
set m5_pitch [expr {5 * $rail_pitch}]
set bank_bottom [expr {[[[lindex $banks 0] getBBox] yMin] / double($dbu)}]
set m5_count [expr {int(($bank_bottom - $core_bottom - $row_height) / $m5_pitch)}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$row_height / 2}] -number_of_straps $m5_count -starts_with POWER

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# banks
# The core straps cross the banks' Metal4 stripes, which run east-west once rotated. Via stacks with
# Metal5 landing pads join each stripe to every strap of its net above it.
define_pdn_grid -name banks -macro -cells [$master getName]
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
