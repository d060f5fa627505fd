set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# frame buffer banks, west to east in name order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 4} {
  error "floorplan: expected 4 frame buffer banks, found [llength $banks]"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set master [[lindex $banks 0] getMaster]

# rotated, the macro's height is the bank's width
set bank_width [expr {[$master getHeight] / double($dbu)}]
set bank_height [expr {[$master getWidth] / double($dbu)}]

# keep-out around every bank
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# The two middle banks stand back to back with two halos between them, so the two pin channels get the
# rest of the core's width.
set middle_gap [expr {2 * $halo}]
set channel [expr {($core_right - $core_left - 4 * $bank_width - $middle_gap) / 2}]

# north strip for the column-bus output registers
# It holds each column-bus register and its beat multiplexer at half density, and twice those rows, since
# the bus fans out along the strip to its pins.
set column_bus [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] col_*]]
set north_area [expr {$column_bus * ([master_area sg13g2_sdfrbp_1] + [master_area sg13g2_mux2_1])}]
set north_rows [expr {2 * int(ceil($north_area / (0.5 * ($core_right - $core_left)) / $row_height))}]
set north_strip [expr {$north_rows * $row_height}]

# bank rows snap to the placement rows, so that rows are cut cleanly
set bank_top [expr {$core_top - $north_strip - $halo}]
set bank_bottom [expr {$core_bottom + [snap [expr {$bank_top - $bank_height - $core_bottom}] $row_height]}]
set bank_top [expr {$bank_bottom + $bank_height}]

# mirrored pairs
# R90 turns the pin edge east and MXR90 turns it west with the bits in the same order, so each pair's pins
# face its channel and bit for bit at the same height.
set orients {R90 MXR90 R90 MXR90}
set lefts [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel + $middle_gap}] \
  [expr {$core_right - $bank_width}]]

foreach bank $banks orient $orients left $lefts {
  set x [snap $left $site_width]
  $bank setOrient $orient
  $bank setLocation [expr {round($x * $dbu)}] [expr {round($bank_bottom * $dbu)}]
  $bank setPlacementStatus FIRM
  set box [$bank getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $bank $margin $margin $margin $margin
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}] [expr {[$box yMax] / double($dbu) + $halo}]]
  puts [format "floorplan: %s %s at (%.2f, %.2f)" [$bank getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# no signal between the back-to-back banks
# The gap between the middle banks is too narrow for a bus, and wires that the router squeezes into it
# overflow, so Metal2 to Metal4 are closed there and the buses take the channels.
set gap_left [expr {[[[lindex $banks 1] getBBox] xMax]}]
set gap_right [expr {[[[lindex $banks 2] getBBox] xMin]}]
foreach name {Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $gap_left \
    [expr {round($bank_bottom * $dbu)}] $gap_right [expr {round($bank_top * $dbu)}]
}

# groups of registers held to a region
proc hold_in_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells held in %s" [llength $insts] $name]
}

proc loads_of {iterm pin} {
  set found {}
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq $pin} {
        lappend found [$load getInst]
      }
    }
  }
  return $found
}

# read-data registers line their bank's pin edge
# The strip is wide enough for them at half density with as many delay cells, and for one register and
# one delay cell side by side. The rest of the channel stays free for hold repair and the column bus.
set words [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] {A_DOUT\[*}]]
set registers [expr {$words * ([master_area sg13g2_sdfrbp_1] + [master_area sg13g2_dlygate4sd3_1])}]
set register_width [expr {[master_width sg13g2_sdfrbp_1] + [master_width sg13g2_dlygate4sd3_1]}]
set register_strip [expr {ceil(max($registers / (0.5 * $bank_height), $register_width) / $site_width) * $site_width}]
set index 0
foreach bank $banks {
  set box [$bank getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$bank getOrient] eq "R90"} {
    set edge [expr {[$box xMax] / double($dbu) + $halo}]
    set strip [list $edge $bottom [expr {$edge + $register_strip}] $top]
  } else {
    set edge [expr {[$box xMin] / double($dbu) - $halo}]
    set strip [list [expr {$edge - $register_strip}] $bottom $edge $top]
  }
  set members {}
  foreach iterm [$bank getITerms] {
    if {[string match {A_DOUT\[*} [[$iterm getMTerm] getName]]} {
      lappend members {*}[loads_of $iterm D]
    }
  }

  # The tie cells of the bank's idle BIST pins and byte masks join the strip, at the height of their pins,
  # so that hundreds of constant nets never leave the channel.
  set x [expr {round(([lindex $strip 0] + [lindex $strip 2]) / 2 * $dbu)}]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $bank && [string match *_tie* [[$tie getMaster] getName]]} {
        set pin [$iterm getBBox]
        $tie setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lappend members $tie
      }
    }
  }
  hold_in_region "read_registers_$index" $strip $members
  incr index
}

# column-bus output registers in the north strip, found as the drivers of the col_* ports
# A region keeps other cells out, so it takes only the lower half of the strip, and the port buffers and
# the last multiplexers find room between it and the pins.
set outputs {}
foreach bterm [$block getBTerms] {
  if {![string match col_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getInst]
    }
  }
}
set north_bottom [expr {$bank_top + $halo}]
set north_middle [expr {$north_bottom + floor(($core_top - $north_bottom) / $row_height / 2) * $row_height}]
hold_in_region column_bus_registers [list $core_left $north_bottom $core_right $north_middle] $outputs
puts [format "floorplan: channel %.2f um, register strips %.2f um" $channel $register_strip]
