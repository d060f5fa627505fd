set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains: clock root, scan-in port and scan-out port of each
# Chains that share a root share its registers by place.
if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] % 3} {
  error "scan_stitch: SCAN_CHAINS must hold a root, a scan-in and a scan-out port for each chain"
}
set chains {}
foreach {root scan_in scan_out} $::env(SCAN_CHAINS) {
  dict lappend chains $root [list $scan_in $scan_out]
}

# first stages of synchronizers, which never end a chain
set first_stage [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : "*stage1*"}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The clock root is found through buffers, inverters and clock gates, up to a port or to any other cell.
proc clock_root {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set kind [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_} $kind]} {
      set input [$inst findITerm A]
    } elseif {[regexp {_l?s?lgcp_} $kind]} {
      set input [$inst findITerm CLK]
    } else {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new buffer at a place, between two nets
proc add_buffer {name from to place} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan cells by clock root
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  dict lappend domains [clock_root $clock] $inst
}
dict for {root cells} $domains {
  puts "scan_stitch: clock root $root has [llength $cells] scan cells"
  if {![dict exists $chains $root]} {
    error "scan_stitch: no chain is given for clock root $root"
  }
}

dict for {root ports} $chains {
  if {![dict exists $domains $root]} {
    error "scan_stitch: clock root $root has no scan cells"
  }
  set cells [dict get $domains $root]
  set count [llength $ports]

  # One vertical strip of the core per chain, and in each a snake over bands, from south to north. The band
  # height suits the cells' density, as in the strip method for shortest tours.
  set core [$block getCoreArea]
  set strip [expr {([$core xMax] - [$core xMin]) / double($count)}]
  set area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $cells])))}]
  set keyed {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set column [expr {min($count - 1, int(($x - [$core xMin]) / $strip))}]
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $column $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set ordered [lmap entry $ordered {lindex $entry 3}]

  # equal lengths, in snake order
  set total [llength $ordered]
  set start 0
  set index 0
  foreach pair $ports {
    lassign $pair scan_in scan_out
    set length [expr {($total - $start) / ($count - $index)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    incr index

    # a synchronizer's first stage moves away from the end
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0 && [string match $first_stage [[lindex $chain $k] getName]]} {incr k -1} {}
    if {$k < 0} {
      error "scan_stitch: chain $scan_in holds only first stages of synchronizers"
    }
    if {$k != $last} {
      set moved [lindex $chain $k]
      set chain [concat [lreplace $chain $k $k] [list $moved]]
    }

    # scan-in port to the first cell, through the port's buffer if it has one
    set port [$block findBTerm $scan_in]
    set port_out [$block findBTerm $scan_out]
    if {$port eq "NULL" || $port_out eq "NULL"} {
      error "scan_stitch: no port $scan_in or $scan_out"
    }
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block $scan_in]
      $port connect $source
    }
    set loads [lmap iterm [$source getITerms] {$iterm getInst}]
    if {[llength $loads] == 1 && [string match *_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      set output [[lindex $loads 0] findITerm X]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${scan_in}_buffered"]
      }
      set source [$output getNet]
    } elseif {[llength $loads] == 0} {
      set buffered [odb::dbNet_create $block "${scan_in}_buffered"]
      add_buffer "${scan_in}_buffer" $source $buffered [centre [lindex $chain 0]]
      set source $buffered
    }

    # each cell's Q to the next one's SCD
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $source
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName].scan_q"]
      }
      set source [$q getNet]
    }

    # last Q to the scan-out port, through a buffer in place of the tie of the RTL
    set sink [$port_out getNet]
    if {$sink eq "NULL"} {
      set sink [odb::dbNet_create $block $scan_out]
      $port_out connect $sink
    }
    set driver [driver_of $sink]
    set leftover {}
    if {$driver ne "NULL" && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tied [$input getNet]
      $input disconnect
      $input connect $source
      if {$tied ne "NULL" && [driver_of $tied] ne "NULL"} {
        lappend leftover [[driver_of $tied] getInst]
      }
    } else {
      if {$driver ne "NULL"} {
        lappend leftover [$driver getInst]
        $driver disconnect
      }
      add_buffer "${scan_out}_buffer" $source $sink [centre [lindex $chain end]]
    }

    # a tie left without a load goes
    foreach tie $leftover {
      if {![string match *_tie* [[$tie getMaster] getName]]} continue
      set output [driver_of_inst $tie]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {$net ne "NULL"} {
        $output disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $tie
    }

    puts [format "scan_stitch: %s to %s through %d cells of %s" $scan_in $scan_out [llength $chain] $root]
  }
}

# the port buffers added above take their supplies like every other cell
global_connect
