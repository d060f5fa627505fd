set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, TopMetal1 straps over the strip, TopMetal2 straps over the whole die
# TopMetal2 straps are 10 um wide and 30 um apart, clear of the 5 um spacing that wide TopMetal2 lines need
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 80.0 -offset 30.0 -extend_to_boundary

# a TopMetal1 pair up each channel joins the straps over the partitions to those over the strip
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "column_partition"} {
        lappend partitions [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
    }
}
set partitions [lsort -real -index 0 $partitions]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width 4.0 -pitch 100.0 -number_of_straps 1 \
        -offset [expr {$centre - 6.0 - $core_x}]
    add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width 4.0 -pitch 100.0 -number_of_straps 1 \
        -offset [expr {$centre + 2.0 - $core_x}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lookup memories: their Metal4 supply pins run north-south, so Metal5 straps cross them and meet TopMetal1
define_pdn_grid -name lookup -macro -cells RM_IHPSG13_1P_256x16_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid lookup -layer Metal5 -width 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid lookup -layers {Metal4 Metal5}
add_pdn_connect -grid lookup -layers {Metal5 TopMetal1}

# partitions: their supply pins are TopMetal1 straps, joined from the TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells column_partition
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# receiver supply: VDDA and VSSA run straight from its south pins to their own die pins on TopMetal1 and never
# meet the core grid
proc analog_supply {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    add_global_connection -net $name -pin_pattern "^${name}\$" -[string tolower $type]
    global_connect

    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $layer [$box xMin] 0 [$box xMax] [$box yMax] STRIPE
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType $type
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]
        $bpin setPlacementStatus FIRM
        puts "pdn: $name on [$layer getName] from the south edge to [[$iterm getInst] getName]"
    }
}
analog_supply VDDA POWER
analog_supply VSSA GROUND
