read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc output_net {inst} {
  [$inst findITerm X] getNet
}

# buffer trees of a long and of a heavily loaded net
# beat_select[2] reaches 66 loads spread over 550 x 800 um, and _01150_ selects in 128 gates. All the
# buffered loads of each net are hung on its first buffer, which is given the smallest size, and the other
# buffers are removed. Both nets then break the capacitance and fanout limits, the heavier one the slew
# limit too, and the logic stays the same.
set trees {}
foreach name {{u_beat_sequencer.beat_select\[2\]} _01150_} {
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    error "damage: no net $name"
  }
  set first ""
  set buffers {}
  set loads {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        if {$first eq "" && $net eq $root} {
          set first $inst
        } else {
          lappend buffers $inst
        }
        lappend pending [output_net $inst]
      } elseif {$net ne $root} {
        lappend loads $iterm
      }
    }
  }
  if {$first eq "" || ![llength $buffers]} {
    error "damage: $name has no buffer tree"
  }
  puts "damage: $name, [llength $loads] loads on [$first getName] (was [[$first getMaster] getName], now sg13g2_buf_1),\
    [llength $buffers] buffers removed"
  lappend trees $root $first $buffers $loads
}

remove_fillers
source $::env(DAMAGE_ROUTE_TCL)
global_route -start_incremental

# loads onto one small buffer
set touched {}
foreach {root first buffers loads} $trees {
  set hub [output_net $first]
  foreach iterm $loads {
    if {[$iterm getNet] ne $hub} {
      $iterm disconnect
      $iterm connect $hub
    }
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $hub && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  $first swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
  lappend touched $root $hub
}

# routing of the nets left
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1
puts "damage: [drt::detailed_route_num_drvs] routing violations"

filler_placement $::env(DAMAGE_FILL_CELLS)
check_placement
global_connect
write_db $::env(DAMAGE_OUTPUT).odb
write_def $::env(DAMAGE_OUTPUT).def
