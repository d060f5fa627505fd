set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_size {0.3 1.0}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# the top port on the net of a macro pin, if the net joins one
proc port_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        return ""
    }
    return [[lindex $bterms 0] getName]
}

# x centre and layer of a macro pin
proc pin_shape {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            return [list [ord::dbu_to_microns $x] [[$shape getTechLayer] getName]]
        }
    }
    error "pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
}

proc place_above_or_below {iterm y size keep} {
    set port [port_of $iterm]
    if {$port eq ""} {
        return 0
    }
    if {$keep} {
        [$iterm getNet] setDoNotTouch 1
    }
    lassign [pin_shape $iterm] x layer
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -pin_size $size -force_to_die_boundary
    return 1
}

# north: every partition's column pins, each straight above its own pin and on its layer
# Their port buffers go into the two rows between the partitions and the north edge.
set placed 0
foreach inst [macros_of column_partition] {
    foreach iterm [$inst getITerms] {
        if {[string match col_* [[$iterm getMTerm] getName]]} {
            incr placed [place_above_or_below $iterm $die_height $pin_size 0]
        }
    }
}
puts "pins: $placed column pins above the partitions"

# south: lane pins straight below the receiver's own
set placed 0
foreach inst [macros_of dphy_rx] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"
            && ![string match rx_* [[$iterm getMTerm] getName]]} {
            incr placed [place_above_or_below $iterm 0 $pin_size 1]
        }
    }
}
puts "pins: $placed lane pins below the receiver"

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" && $name ni $names} {
                lappend names $name
            }
        }
    }
    return [lsort -dictionary $names]
}

# a column of pins on the west or east edge, from the bottom up, centred on y
proc place_column {names x layer centre pitch size} {
    set y [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [lreverse $size] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# the strip's height above the core's south edge, where the side pins go
set core [$block getCoreArea]
set strip_bottom [ord::dbu_to_microns [$core yMin]]
set strip_top [ord::dbu_to_microns [$core yMax]]
foreach inst [macros_of column_partition] {
    set strip_top [expr {min($strip_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
}
set strip_centre [expr {($strip_bottom + $strip_top) / 2.0}]

# west: row driver port
place_column [port_names {row_line row_strobe row_kind* row_addr*}] 0 Metal3 $strip_centre 4.2 $pin_size

# east, from the bottom: scan, clocks and resets, apb
set east_names [concat \
    [port_names {scan_in* scan_out*}] \
    [port_names {scan_en scan_mode}] \
    [port_names {clk_* rst_*}] \
    [port_names {apb_p*}]]
set east_pitch [expr {floor(($strip_top - $strip_bottom - 20.0) / [llength $east_names] / 0.42) * 0.42}]
place_column $east_names $die_width Metal3 $strip_centre $east_pitch $pin_size
puts "pins: [llength $east_names] east pins at a pitch of $east_pitch um"
