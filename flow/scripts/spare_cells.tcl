# spare cells for metal-only fixes
# Clusters stand where the logic stands: the core is cut into square tiles of SPARE_TILE um, and every tile
# that holds at least SPARE_SHARE of the level's logic cells gets one cluster at the centre of its cells.
# Buffers, inverters and tie cells are not counted, since repair moves and replaces them.
# SPARE_SITES adds clusters at given points (x y pairs in um). The spares are added after the scan chains
# are stitched, so no chain takes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_tile [expr {$::env(SPARE_TILE) * $dbu}]
set spare_share $::env(SPARE_SHARE)
set spare_sites [expr {[info exists ::env(SPARE_SITES)] ? $::env(SPARE_SITES) : ""}]
set spare_clock [$block findNet $::env(SPARE_CLOCK)]
if {$spare_clock eq "NULL"} {
  error "spare_cells: no net $::env(SPARE_CLOCK) for the spare registers' clock"
}

# one cluster: master and the number of each
# An inverted or gated condition, a changed reset value, one more register stage, a mux on a select and a
# clock-gate enable each need one or two of these.
set spare_mix {
  inv      sg13g2_inv_4   {A}
  buf      sg13g2_buf_8   {A}
  nand2    sg13g2_nand2_2 {A B}
  nor2     sg13g2_nor2_2  {A B}
  ao21     sg13g2_a21o_2  {A1 A2 B1}
  oai21    sg13g2_o21ai_1 {A1 A2 B1}
  mux2     sg13g2_mux2_2  {A0 A1 S}
  gate     sg13g2_slgcp_1 {CLK GATE SCE}
  flop0    sg13g2_dfrbp_1 {D}
  flop1    sg13g2_dfrbp_1 {D}
}

# logic cells by tile
set tiles {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {fill|tap|antenna|decap|tie|_buf_|_inv_} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $spare_tile}] [expr {$y / $spare_tile}]]
  dict lappend tiles $key [list $x $y]
  incr logic
}

set places {}
foreach key [lsort [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] < $spare_share * $logic} continue
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend places [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
foreach {x y} $spare_sites {
  lappend places [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# tie cells within the library's fanout limit of 8
proc spare_tie {prefix kind pins} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set output [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
  set ties {}
  set index 0
  foreach iterm $pins {
    if {$index % 8 == 0} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie${kind}[expr {$index / 8}]]
      set net [odb::dbNet_create $block ${prefix}_${kind}[expr {$index / 8}]]
      [$tie findITerm $output] connect $net
      lappend ties $tie
    }
    $iterm connect $net
    incr index
  }
  return $ties
}

set number 0
set added 0
foreach place $places {
  set prefix [format spare_c%02d $number]
  lassign $place x y
  set members {}
  set low_pins {}
  set high_pins {}
  foreach {kind master inputs} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    lappend members $inst
    foreach pin $inputs {
      lappend low_pins [$inst findITerm $pin]
    }
    if {[string match flop* $kind]} {
      [$inst findITerm CLK] connect $spare_clock
      lappend high_pins [$inst findITerm RESET_B]
    }
  }

  # inputs tied low, resets held inactive
  lappend members {*}[spare_tie $prefix lo $low_pins] {*}[spare_tie $prefix hi $high_pins]

  # a short row of cells at the cluster's place, legalized later
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr added
  }
  incr number
}

# Repair would remove or resize logic that drives nothing. The flops stay free, since the tree builder
# stops on a register that it may not touch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop* $name]} {
    $inst setDoNotTouch 1
  }
}
puts "spare_cells: $number clusters, $added cells, tile [expr {$spare_tile / $dbu}] um, share $spare_share of $logic logic cells"
global_connect
