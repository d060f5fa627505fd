# antenna diodes at the partitions' edges
# The partition abstract carries no antenna figures, so the router cannot see the gates behind its inputs
# nor the drivers behind its outputs. Each net into a partition gets a diode beside the partition's pin, and
# each top gate that a partition drives gets one beside it. Placement then makes them legal, and later
# repairs leave them alone.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode getHeight]
set count 0

proc add_diode {net x y} {
    upvar 1 block block diode diode count count
    set inst [odb::dbInst_create $block $diode partition_antenna_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
    incr count
}

foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "column_partition"} {
        continue
    }
    set edge [[$partition getBBox] yMin]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [expr {$edge - 2 * $diode_height}]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            add_diode $net [$box xMax] [$box yMin]
        }
    }
}
puts "partition_antennas: $count diodes"

global_connect
detailed_placement
check_placement -verbose
