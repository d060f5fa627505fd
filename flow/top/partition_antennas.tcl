# antenna diodes at the partitions' edges
# The partition's abstract gives every input pin its gate area, the partition's own worst ratios and the metal
# behind the pin, and every output pin its driver's diffusion, and the router's antenna check counts them all.
# Diffusion protects only the layers through which it is joined, though: a partition's driver joins the top's
# wire at its pin on Metal4, and a top driver may reach a partition's input only above that. Each net into a
# partition gets a diode beside the partition's pin, and each top gate that a partition drives gets one beside
# it, ahead of the router's own repair. Placement then makes them legal, and later repairs leave them alone.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode getHeight]
set count 0

proc add_diode {net x y} {
    upvar 1 block block diode diode count count
    set inst [odb::dbInst_create $block $diode partition_antenna_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # a net of the reset and scan enable trees is held, and takes its diode all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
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
