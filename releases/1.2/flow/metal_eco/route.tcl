# route one kind of the patch's nets, with the wiring of every other net held
# The first pass applies the patch and routes the nets that lost a pin or are new. The second routes the
# nets that only gained a pin, on the layout of the first, and keeps their wiring.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
set lists $::env(ECO_NETS_DIR)
if {$::env(ECO_PATCH)} {
  source [file join [file dirname [info script]] patch.tcl]
  foreach kind {rerouted extended} {
    set names [open $lists/$kind.txt w]
    foreach name [lsort [dict keys $changed]] {
      if {[dict get $changed $name] eq $kind} {
        puts $names $name
      }
    }
    close $names
  }
  set names [open $lists/spares.txt w]
  puts $names [join [lsort [dict keys $spares]] \n]
  close $names
} else {
  read_def $::env(ECO_DEF)
  set block [ord::get_db_block]
}

# the nets of this pass, without their wiring unless they keep it
set kind $::env(ECO_ROUTE_KIND)
set route {}
foreach name [split [string trim [read [open $lists/$kind.txt]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  dict set route $name 1
  if {$kind eq "rerouted" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$::env(ECO_PATCH)} {
  write_def $::env(ECO_PATCHED_DEF)
}

# held nets: the wiring of every other net becomes special wiring, which the router neither moves nor reroutes
set held {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $route [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "route: [llength $held] nets held, [dict size $route] routed: [lsort [dict keys $route]]"

# A net that keeps its wiring may have wires above the layers of the patch. Those layers are blocked
# everywhere but around such wires, so that the router keeps them and adds no other wire there.
set blocked {}
set die [$block getDieArea]
foreach layer_name $::env(ECO_HOLE_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[$layer getSpacing] + [$layer getWidth]}]
  set holes {}
  foreach name [dict keys $route] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      set box [$shape getBox]
      lappend holes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # the die cut into columns at the holes' edges, each blocked outside its holes
  set edges [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom [$die yMin]
    foreach hole [lsort -integer -index 1 $holes] {
      lassign $hole x0 y0 x1 y1
      if {$x1 <= $left || $x0 >= $right} continue
      if {$y0 > $bottom} {
        lappend blocked [odb::dbObstruction_create $block $layer $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend blocked [odb::dbObstruction_create $block $layer $left $bottom $right [$die yMax]]
    }
  }
  puts "route: $layer_name blocked but around [llength $holes] wires of the routed nets"
}

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_DRT_TOP_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# the held wiring is dropped again, so that the file holds the new wiring of the routed nets alone
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_ROUTED_DEF)
