# buffer trees for the resets and the scan enable
# Synthesis buffers these nets as chains, and repair lengthens the chains further. Each net named by
# HFN_DRIVERS (instances whose output is the root) or HFN_PORTS is taken apart down to its loads and built
# again as a tree: the loads are cut into groups of at most eight by place, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to the root. Repair would grow the tree into chains
# again, against crosstalk that no limit asks about, so its buffers and nets are kept as built.
set block [ord::get_db_block]
set db [ord::get_db]
set ::hfn_leaf_master [$db findMaster sg13g2_buf_4]
set ::hfn_upper_master [$db findMaster sg13g2_buf_8]
set ::hfn_root_master [$db findMaster sg13g2_buf_16]
set ::hfn_fanout 8
set ::hfn_leaf_span [expr {[info exists ::env(HFN_LEAF_SPAN)] ? $::env(HFN_LEAF_SPAN) * [$block getDbUnitsPerMicron] : 1e12}]
set ::hfn_upper_span [expr {[info exists ::env(HFN_UPPER_SPAN)] ? $::env(HFN_UPPER_SPAN) * [$block getDbUnitsPerMicron] : 1e12}]

proc hfn_kind {inst} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
    return inverter
  }
  return ""
}

proc hfn_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads behind the buffers and inverters of a net, by the parity of inverters before them
proc hfn_collect {net parity loads_name cells_name} {
  upvar 1 $loads_name loads $cells_name cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [hfn_kind $inst]
    set output [hfn_output $inst]
    if {$kind ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend cells $inst
      hfn_collect [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}] loads cells
    } else {
      dict lappend loads $parity $iterm
    }
  }
}

proc hfn_place {item} {
  if {[lindex $item 0] eq "buffer"} {
    return [lrange $item 2 3]
  }
  # a block's pin may lie a millimetre from its centre, so a load on a block counts at the pin
  set iterm [lindex $item 1]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# items cut into groups of at most eight, along the wider side first
proc hfn_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex [hfn_place $item] 0}]
  set ys [lmap item $items {lindex [hfn_place $item] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lmap item $items {list {*}[hfn_place $item] $item}]]
  set sorted [lmap entry $sorted {lindex $entry 2}]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  concat [hfn_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [hfn_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

# groups wider than the span limit halved along their wider side, so that no leaf net runs across the die
proc hfn_span_split {group limit} {
  if {[llength $group] <= 1} {
    return [list $group]
  }
  set xs [lmap item $group {lindex [hfn_place $item] 0}]
  set ys [lmap item $group {lindex [hfn_place $item] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit} {
    return [list $group]
  }
  set halves [hfn_split $group 2]
  concat [hfn_span_split [lindex $halves 0] $limit] [hfn_span_split [lindex $halves 1] $limit]
}

# largest side of the box around the items and any extra points
proc hfn_extent {items {points {}}} {
  set xs [concat [lmap item $items {lindex [hfn_place $item] 0}] [lmap point $points {lindex $point 0}]]
  set ys [concat [lmap item $items {lindex [hfn_place $item] 1}] [lmap point $points {lindex $point 1}]]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc hfn_buffer {name count master group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_$count]
  set net [odb::dbNet_create $block ${name}_net$count]
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign [hfn_place $item] x y
    incr sum_x $x
    incr sum_y $y
    hfn_connect $item $net
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list buffer $buffer $x $y
}

# Levels are added until the top items fit under one driver and lie within the span limit of the root, so
# that no net of the tree runs across the die. Upper groups are halved to the limit, and an item left alone
# goes up a level without a buffer; where halving leaves every item alone, the limit is doubled for that
# level. A lone item far from the root gets repeaters towards it.
proc hfn_tree {name root_net loads} {
  global hfn_leaf_master hfn_upper_master hfn_root_master hfn_fanout hfn_leaf_span hfn_upper_span
  set block [ord::get_db_block]
  set driver [hfn_driver_place $root_net]
  set items [lmap iterm $loads {list load $iterm}]
  set count 0
  set level 0
  while {[llength $items] > $hfn_fanout || [hfn_extent $items [list $driver]] > $hfn_upper_span} {
    set master [expr {$level ? $hfn_upper_master : $hfn_leaf_master}]
    set next {}
    if {[llength $items] == 1} {
      lassign [hfn_place [lindex $items 0]] x y
      lassign $driver driver_x driver_y
      set share [expr {0.9 * $hfn_upper_span / max(abs($driver_x - $x), abs($driver_y - $y))}]
      set repeater [hfn_buffer $name $count $master $items]
      set repeater [lreplace $repeater 2 3 [expr {int($x + $share * ($driver_x - $x))}] \
        [expr {int($y + $share * ($driver_y - $y))}]]
      [lindex $repeater 1] setLocation {*}[lrange $repeater 2 3]
      lappend next $repeater
      incr count
    } else {
      set groups [hfn_split $items [expr {([llength $items] + $hfn_fanout - 1) / $hfn_fanout}]]
      set limit [expr {$level ? $hfn_upper_span : $hfn_leaf_span}]
      set halved [concat {*}[lmap group $groups {hfn_span_split $group $limit}]]
      while {$level && [llength $halved] >= [llength $items]} {
        set limit [expr {2 * $limit}]
        set halved [concat {*}[lmap group $groups {hfn_span_split $group $limit}]]
      }
      foreach group $halved {
        if {$level && [llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        lappend next [hfn_buffer $name $count $master $group]
        incr count
      }
    }
    set items $next
    incr level
  }

  # one strong buffer beside the driver, so that no repair strings buffers along the root net
  # A port's driving cell is weak, so a lone top item far from it gets the buffer too.
  if {[llength $items] > 1 || [hfn_extent $items [list $driver]] > $hfn_leaf_span} {
    set buffer [odb::dbInst_create $block $hfn_root_master ${name}_root]
    set net [odb::dbNet_create $block ${name}_net_root]
    [$buffer findITerm X] connect $net
    foreach item $items {
      hfn_connect $item $net
    }
    $buffer setLocation {*}$driver
    $buffer setPlacementStatus PLACED
    set items [list [list buffer $buffer]]
    incr count
    incr level
  }
  foreach item $items {
    hfn_connect $item $root_net
  }
  list $count $level
}

proc hfn_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc hfn_connect {item net} {
  if {[lindex $item 0] eq "buffer"} {
    [[lindex $item 1] findITerm A] connect $net
  } else {
    [lindex $item 1] disconnect
    [lindex $item 1] connect $net
  }
}

proc hfn_build {name root_net} {
  set block [ord::get_db_block]
  set loads {}
  set cells {}
  hfn_collect $root_net 0 loads cells
  foreach cell $cells {
    set output [hfn_output $cell]
    if {[$output getNet] ne "NULL"} {
      odb::dbNet_destroy [$output getNet]
    }
    odb::dbInst_destroy $cell
  }
  set even [expr {[dict exists $loads 0] ? [dict get $loads 0] : {}}]
  set odd [expr {[dict exists $loads 1] ? [dict get $loads 1] : {}}]
  lassign [hfn_tree $name $root_net $even] count levels

  # loads behind an odd number of inverters get one inverter at the root and a tree of their own
  if {[llength $odd]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] ${name}_invert]
    set net [odb::dbNet_create $block ${name}_inverted]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $net
    set box [[[lindex $odd 0] getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
    lassign [hfn_tree ${name}_inverted $net $odd] odd_count odd_levels
    incr count [expr {$odd_count + 1}]
  }
  puts "hfn_tree: [$root_net getName] [llength $even] loads and [llength $odd] inverted ones,\
    [llength $cells] buffers and inverters replaced by $count in $levels levels"
}

set roots {}
foreach pattern [expr {[info exists ::env(HFN_DRIVERS)] ? $::env(HFN_DRIVERS) : ""}] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set output [hfn_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "hfn_tree: [$inst getName] drives no net"
      }
      lappend roots [string map {. _ [ _ ] _ \\ {}} [$inst getName]] [$output getNet]
    }
  }
}
foreach port [expr {[info exists ::env(HFN_PORTS)] ? $::env(HFN_PORTS) : ""}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "hfn_tree: no port $port"
  }
  lappend roots $port [$bterm getNet]
}
if {![llength $roots]} {
  error "hfn_tree: no root found for HFN_DRIVERS or HFN_PORTS"
}
foreach {name net} $roots {
  hfn_build hfn_$name $net
}

# Switching neighbours can throw a long reset net far enough to clear a register, so the nets above the
# leaves are routed at twice the spacing.
create_ndr -name hfn_double_spacing -spacing *2
foreach inst [$block getInsts] {
  if {[string match hfn_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[[$inst getMaster] getName] ne [$::hfn_leaf_master getName]} {
          assign_ndr -ndr hfn_double_spacing -net [$net getName]
        }
        $net setDoNotTouch 1
      }
    }
  }
}
global_connect
