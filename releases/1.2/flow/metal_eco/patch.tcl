# release 1.2's functional change, on spare cells of release 1.1's routed top
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "patch: no pin $name"
  }
  return $iterm
}

# nets whose pins change: a net that loses a pin or is new is routed again, one that only gains a pin keeps
# its wiring and gets a branch
set changed {}
set spares {}
proc join_pin {pin net_name} {
  set iterm [find_pin $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] rerouted
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    dict set ::changed $net_name rerouted
  } elseif {![dict exists $::changed $net_name]} {
    dict set ::changed $net_name extended
  }
  $iterm connect $net
  set inst [[$iterm getInst] getName]
  if {[string match spare_* $inst]} {
    dict set ::spares $inst 1
  }
  puts "patch: $pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# STATUS.truncated only for a status item that closes an accepted pixel line
# Cluster c02 lies between the in_line register and the event register. Its AND-OR cell's output pin is
# covered by another net's Metal2 wire, so the mux takes the AND, with A0 left on its tie.
# spare_c02_mux2: X = in_line ? next : 0
join_pin spare_c02_mux2/A1 _04021_
join_pin spare_c02_mux2/S u_broadcast.in_line
join_pin spare_c02_mux2/X eco_event_truncated_next
join_pin {u_broadcast.event_truncated$_DFF_PN0_/D} eco_event_truncated_next

# ID revision 0x02: bit 0 cleared and bit 1 set by a read of ID
# _03298_ is 0 exactly for an accepted read of word 0 (nand3 of the accept, word 0 and read decodes).
# spare_c03_ao21: X = next0 & _03298_
join_pin spare_c03_ao21/A1 _03256_
join_pin spare_c03_ao21/A2 _03298_
join_pin spare_c03_ao21/X eco_prdata0_next
join_pin {u_apb_regs.apb_prdata\[0\]$_DFFE_PN0P_/D} eco_prdata0_next

# spare_c03_mux2: X = _03298_ ? next1 : 1
join_pin spare_c03_mux2/A0 spare_c03_hi0
join_pin spare_c03_mux2/A1 _03258_
join_pin spare_c03_mux2/S _03298_
join_pin spare_c03_mux2/X eco_prdata1_next
join_pin {u_apb_regs.apb_prdata\[1\]$_DFFE_PN0P_/D} eco_prdata1_next
