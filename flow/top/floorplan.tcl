set block [ord::get_db_block]

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
    set x [expr {round($x / 0.48) * 0.48}]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

proc keep_out {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    return $blockage
}

proc route_out {layers x0 y0 x1 y1} {
    set tech [[ord::get_db] getTech]
    foreach name $layers {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# partitions along the north edge, west to east, with equal channels and margins
set partitions [instances_of column_partition]
set channel 20.0
if {[llength $partitions]} {
    set master [[lindex $partitions 0] getMaster]
    set partition_width [microns [$master getWidth]]
    set partition_height [microns [$master getHeight]]
    set count [llength $partitions]
    set margin [expr {($die_width - $count * $partition_width - ($count - 1) * $channel) / 2.0}]
    if {$margin < 5.0} {
        error "floorplan: $count partitions of $partition_width um leave $margin um at the sides"
    }
    # The south edge sits 0.66 um above a row boundary, as at the first estimate of the die: the row beneath is cut
    # and the nearest kept row ends 4.44 um below the partition. Closer, its rails find no via up to the grid
    # (PDN-0179), whatever the phase of the TopMetal2 straps.
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set partition_y [expr {$die_height - $margin - $partition_height}]
    set partition_y [expr {floor(($partition_y - 4.44) / $row_height) * $row_height + 4.44}]
    set partition_y [expr {round($partition_y * 1000.0) / 1000.0}]
    set x $margin
    foreach inst $partitions {
        place_fixed $inst $x $partition_y R0
        set x [expr {$x + $partition_width + $channel}]
    }

    # no cells in the channels and side margins, nor in the rows just below them, which no strap reaches
    # The rows above the partitions stay whole across the channels, where their rails meet the channel straps.
    set mouth [expr {$partition_y - $channel}]
    set partition_top [expr {$partition_y + $partition_height}]
    keep_out 0 $mouth $margin $partition_top
    keep_out [expr {$die_width - $margin}] $mouth $die_width $partition_top
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        set x0 [microns [[$left getBBox] xMax]]
        set x1 [microns [[$right getBBox] xMin]]
        keep_out $x0 $mouth $x1 $partition_top
    }
} else {
    puts "floorplan: no column_partition instance, the strip is planned alone"
}

# receiver near the southwest corner, by the DSI pads
set receiver [instances_of dphy_rx]
if {[llength $receiver] != 1} {
    error "floorplan: expected one dphy_rx, found [llength $receiver]"
}
set receiver [lindex $receiver 0]
set receiver_x 60.0
set receiver_y 40.0
set halo 25.0
place_fixed $receiver $receiver_x $receiver_y R0
set receiver_box [$receiver getBBox]
set receiver_x1 [microns [$receiver_box xMax]]
set receiver_y1 [microns [$receiver_box yMax]]

# keep-out: cells stay 25 um away, and no signal crosses the macro
keep_out [expr {$receiver_x - $halo}] [expr {$receiver_y - $halo}] \
    [expr {$receiver_x1 + $halo}] [expr {$receiver_y1 + $halo}]
set pin_band 3.0
route_out {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} \
    $receiver_x [expr {$receiver_y + $pin_band}] $receiver_x1 [expr {$receiver_y1 - $pin_band}]

# corridor from the receiver to the south edge: no cells, and no signal runs east-west on the horizontal layers
keep_out $receiver_x 0 $receiver_x1 $receiver_y
route_out {Metal3 Metal5} $receiver_x 0 $receiver_x1 $receiver_y

# lookup memories side by side at the south edge of the strip, pins facing north to the lookup logic, with room
# for the capture and packet logic between them and the receiver's halo
set memories [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set core [$block getCoreArea]
set strip_y [microns [$core yMin]]
set packet_room 300.0
set memory_gap 40.0
set memory_halo 10.0
set x [expr {$receiver_x1 + $halo + $packet_room}]
foreach inst $memories {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    place_fixed $inst $x $strip_y MX
    keep_out [expr {$x - $memory_halo}] $strip_y [expr {$x + $width + $memory_halo}] [expr {$strip_y + $height + $memory_halo}]
    set x [expr {$x + $width + $memory_gap}]
}
if {[llength $memories] != 2} {
    puts "floorplan: expected two lookup memories, found [llength $memories]"
}

# the byte domain's clock net takes its clock's name, so that its scan chain can name it
foreach sink [[[$receiver findITerm byte_clk] getNet] getITerms] {
    set inst [$sink getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        [[$inst findITerm X] getNet] rename clk_byte
        puts "floorplan: [$inst getName] drives clk_byte"
    }
}
