set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
# Every scan cell's SCE joins the scan enable port's net, which the clock gates may already read.
set enable_name [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} {
  error "scan_replace: no port $enable_name"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable_net
}

# each flip-flop and its scan twin
# A twin is the same cell with an s before its df, so sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1, and it keeps
# every pin of the flip-flop.
set swapped 0
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_df(\w+)$} [$master getName] -> kit kind]} continue
  lappend names [$inst getName]
}

foreach name $names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  regexp {^(.*)_df(\w+)$} [$master getName] -> kit kind
  set twin [$db findMaster "${kit}_sdf$kind"]
  if {$twin eq "NULL"} {
    error "scan_replace: [$master getName] of $name has no scan twin"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # the twin takes the flip-flop's name, so the netlist keeps its register names
  $inst rename "${name}.swapped"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_replace: $swapped flip-flops swapped for their scan twins"
