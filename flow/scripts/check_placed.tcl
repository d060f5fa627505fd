foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set failures 0

proc expect {passed text} {
  global failures
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc show {lines} {
  foreach line [lrange $lines 0 19] {
    puts "        $line"
  }
  if {[llength $lines] > 20} {
    puts "        and [expr {[llength $lines] - 20}] more"
  }
}

# constraints that match nothing
# Every warning or error while the constraints are read counts, and so does a timer warning about a missing
# object in the flow's own logs, where the constraints met the netlist of each step.
tee -quiet -variable messages [list read_sdc $::env(CHECK_SDC)]
set found [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR)[^\]]*\]|Warning:|Error:).*$} $messages]
expect [expr {[llength $found] == 0}] "[file tail $::env(CHECK_SDC)] reads without a warning ([llength $found] found)"
show $found

set found {}
foreach log [lsort $::env(CHECK_FLOW_LOGS)] {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
      lappend found "[file tail $log]: $line"
    }
  }
  close $stream
}
expect [expr {[llength $found] == 0}] "the flow's logs name no missing object ([llength $found] found)"
show $found

# unconstrained endpoints and other gaps
tee -quiet -variable messages [list check_setup -verbose -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks -clock_gating]
set found [regexp -all -inline -line {^\S.*$} $messages]
expect [expr {[llength $found] == 0}] "check_setup finds no unconstrained endpoint, unclocked register or loop"
show [split [string trim $messages] \n]

# An input without an input delay passes only where a set_max_delay times its paths, as on an asynchronous
# reset.
tee -quiet -variable messages [list check_setup -verbose -no_input_delay]
set open_inputs {}
foreach line [split $messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> port]} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
      lappend open_inputs $port
    }
  }
}
expect [expr {[llength $open_inputs] == 0}] "every input has an input delay or a bounded path ([llength $open_inputs] have neither)"
show $open_inputs

# legal placement
set messages ""
set status [catch {tee -quiet -variable messages [list check_placement -verbose]} result]
expect [expr {$status == 0}] "check_placement finds no fault"
if {$status} {
  show [split [string trim "$messages\n$result"] \n]
}

# macros
# A macro lies inside the core, on the manufacturing grid and on the row and site grid, and overlaps no
# other macro or its halo.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc keep_out {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend faults "$name has an edge off the manufacturing grid"
      break
    }
  }
  if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $row_height} {
    lappend faults "$name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [keep_out $other] left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend faults "$name overlaps [$other getName] or its halo"
    }
  }
}
expect [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros lie legally in the core"
show $faults

# supplies
foreach net $::env(CHECK_SUPPLIES) {
  set messages ""
  set status [catch {tee -quiet -variable messages [list check_power_grid -net $net]} result]
  expect [expr {$status == 0 && $result == 1}] "check_power_grid finds $net in one piece"
  if {$status || $result != 1} {
    show [split [string trim "$messages\n$result"] \n]
  }
}

set macro_pins {}
set cell_pins {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins "[$inst getName]/[[$pin getMTerm] getName]"
      } else {
        lappend cell_pins "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
}
expect [expr {[llength $macro_pins] == 0}] "every macro supply pin is on a supply net ([llength $macro_pins] are not)"
show $macro_pins
expect [expr {[llength $cell_pins] == 0}] "every cell supply pin is on a supply net ([llength $cell_pins] are not)"
show $cell_pins

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
