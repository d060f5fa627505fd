# libraries of the sign-off corners
set corners {slow fast typ}
foreach corner $corners {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# one scene for each mode and corner
set modes [list func $::env(ECO_SDC)]
if {[info exists ::env(ECO_SHIFT_SDC)] && $::env(ECO_SHIFT_SDC) ne ""} {
  lappend modes shift $::env(ECO_SHIFT_SDC)
}
foreach {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_[string toupper $corner]_LIBS)
  }
}

# sign-off parasitics with their coupling kept
# Early delays take every neighbour as switching with the net and late delays every neighbour against it,
# so the repairs below meet setup and hold as the crosstalk check reads them. Each scene reads its corner's
# file for both sides, since the timer stopped on one file read under two names.
foreach {mode sdc} $modes {
  foreach corner $corners {
    set spef $::env(ECO_[string toupper $corner]_SPEF)
    read_spef -corner ${mode}_$corner -min -keep_capacitive_coupling -coupling_reduction_factor 0 $spef
    read_spef -corner ${mode}_$corner -max -keep_capacitive_coupling -coupling_reduction_factor 2 $spef
  }
}

# constraints behind the tree
# The port budgets take their reference register from the clock arrivals at the time the constraints are
# read, so the parasitics must be in place before read_sdc.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts via_resistance.tcl]
report_parasitic_annotation

proc worst {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# ends under a margin, in any scene
proc ends_below {side margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[get_property $path slack] < $margin} {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  dict size $ends
}

# worst figures and counts under the margins
proc figures {when} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "eco: %-6s %-10s setup %8s  hold %8s" $when $name [worst max $name] [worst min $name]]
  }
  puts [format "eco: %-6s worst slew slack %.3f ns, capacitance slack %.4f pF, fanout slack %.0f" $when \
    [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [sta::max_fanout_check_slack]]
  set counts [dict create setup [ends_below max $::env(ECO_SETUP_MARGIN)] \
    hold [ends_below min $::env(ECO_HOLD_MARGIN)] slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  set margins "setup $::env(ECO_SETUP_MARGIN), hold $::env(ECO_HOLD_MARGIN)"
  set listed [join [lmap {kind count} $counts {format {%s %d} $kind $count}] {, }]
  puts "eco: $when under the margins ($margins): $listed"
  return $counts
}

set status_file [open $::env(ECO_STATUS) w]

# a changed layout, read again on its own sign-off parasitics
if {$::env(ECO_REPAIR) eq "0"} {
  set after [figures after]
  if {[tcl::mathop::+ {*}[dict values $after]]} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
    puts "eco: ends or nets under the margins remain after the round, for sign-off to judge"
    puts $status_file failing
  } else {
    puts "eco: nothing under the margins remains after the round"
    puts $status_file clean
  }
  close $status_file
  exit
}

set before [figures before]
set failing [tcl::mathop::+ {*}[dict values $before]]

# nets that switching neighbours move too far, routed again at twice the spacing
# This round changes no cell: the router moves neighbouring wires to make room, so the repairs follow in a
# round of their own on the new layout's parasitics.
set spaced {}
set spacing_round [expr {$::env(ECO_REPAIR) eq "spacing"}]
if {$spacing_round} {
  set failing 0
  set source [open $::env(ECO_SPACED_NETS)]
  foreach name [split [string trim [read $source]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name, named for spacing"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "eco: $name already has the rule [[$net getNonDefaultRule] getName], so it is left as routed"
      continue
    }
    lappend spaced $name
  }
  close $source
  puts "eco: [llength $spaced] nets to route again at twice the spacing"
  incr failing [llength $spaced]
}

if {!$failing} {
  puts "eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing"
  puts $status_file unchanged
  close $status_file
  exit
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3

# state of every cell before the edits
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

remove_fillers
set state {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [cell_state $inst]
}

# routing layers and capacities of the level
source $::env(ECO_ROUTE_TCL)
global_route -start_incremental

# repairs
# Only sizing and buffering: gates are not cloned, and the router's own options (ECO_REPAIR_OPTIONS) keep
# the other cells and the logic as they are.
if {!$spacing_round} {
  if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
    repair_design
  }
  if {[dict get $before setup]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning {*}$::env(ECO_REPAIR_OPTIONS)
  }
  # Hold is counted again because the repairs above change it. Every end under the target is then padded,
  # not only those under the margin.
  if {[ends_below min $::env(ECO_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) {*}$::env(ECO_REPAIR_OPTIONS)
  }
}

# Nets that the repairs add and that run further than ECO_NEW_NET_SPAN um get the same spacing, since repair
# drives them with small buffers.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}
if {!$spacing_round} {
  set span_limit [expr {$::env(ECO_NEW_NET_SPAN) * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[dict exists $state [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getNonDefaultRule] eq "NULL" &&
          [pin_span $net] > $span_limit} {
        lappend spaced [$net getName]
      }
    }
  }
  puts "eco: [llength $spaced] new nets over $::env(ECO_NEW_NET_SPAN) um at twice the spacing"
}
if {[llength $spaced] && [$block findNonDefaultRule crosstalk_double_spacing] eq "NULL"} {
  create_ndr -name crosstalk_double_spacing -spacing *2
}
foreach name $spaced {
  assign_ndr -ndr crosstalk_double_spacing -net $name
}

# legalize the new and changed cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state $name] && [dict get $state $name] eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved
# A cell that was only reconnected keeps the wires of its other pins.
set touched {}
set changed_cells 0
proc mark_for_routing {net_name} {
  upvar 1 touched touched block block
  set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched $net_name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  set old [expr {[dict exists $state $name] ? [dict get $state $name] : {}}]
  dict unset state $name
  if {$old eq $now} {
    continue
  }
  incr changed_cells
  if {[lrange $old 0 2] ne [lrange $now 0 2]} {
    foreach net_name [concat [lindex $old 3] [lindex $now 3]] {
      mark_for_routing $net_name
    }
    continue
  }
  foreach before_net [lindex $old 3] after_net [lindex $now 3] {
    if {$before_net ne $after_net} {
      mark_for_routing $before_net
      mark_for_routing $after_net
    }
  }
}
dict for {name old} $state {
  incr changed_cells
  foreach net_name [lindex $old 3] {
    mark_for_routing $net_name
  }
}
foreach name $spaced {
  mark_for_routing $name
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells added, changed or removed, [dict size $touched] nets to route again"
if {!$changed_cells && ![dict size $touched]} {
  puts "eco: the repairs changed nothing, so the layout stands as it was"
  puts $status_file unchanged
  close $status_file
  exit
}

# routing of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set routing_violations [drt::detailed_route_num_drvs]
puts "eco: $routing_violations routing violations after detailed routing"

# filler and supplies
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# outputs
set output $::env(ECO_OUTPUT)
write_db $output.odb

# netlist without filler, taps, diodes and other cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[string match ENDCAP* $kind] || $kind in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH
        COVER COVER_BUMP RING PAD_SPACER} ||
        (![llength [get_lib_cells -quiet */[$master getName]]] && !$signals)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v

# DEF with or without routing obstructions, as the level's final DEF
if {$::env(ECO_DROP_OBSTRUCTIONS)} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $output.def

# 7_eco.spef is extracted from the new DEF after this round, as the final layout is (flow/eco/eco.mk)

puts $status_file changed
close $status_file
if {$routing_violations} {
  puts "eco: the new layout has $routing_violations routing violations"
  exit 1
}
puts "eco: layout changed, written to $output.odb"
