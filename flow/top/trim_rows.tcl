# Rows where no cell stands are cut before filler placement, so that filler stays near the cells.
#
# The top's strip is mostly empty, and its filler made most of the shapes that the decks read. Rows are kept in
# tiles of 40 sites by four rows (19.2 x 15.12 um) that hold a cell. The tiles lie on one grid in every row, so
# that the wells and implants of the filler end in line from row to row, and no gap between two ends is narrower
# than a tile. Where two kept tiles meet only at a corner, a third is kept beside them, so that no two wells or
# implants touch at a point. A band of four rows starts and ends on a ground rail. The kit's filler carries its
# own well and substrate ties, so a row piece of filler alone is still tied.
set block [ord::get_db_block]
set tile_sites 40
set band_rows 4

proc is_filler {master} {
    foreach name $::env(FILL_CELLS) {
        if {[$master getName] eq $name} {
            return 1
        }
    }
    return 0
}

set rows [$block getRows]
if {![llength $rows]} {
    error "trim_rows: no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile [expr {$tile_sites * $site_width}]
set origin_x [[lindex $rows 0] getBBox]
set x0 [$origin_x xMin]
set y0 [$origin_x yMin]
foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
}

# the flow sources this inside a procedure, so the grid that the procedures read is global
set ::trim_grid [list $x0 $y0 $tile $row_height $band_rows]
proc band_of {y} {
    lassign $::trim_grid x0 y0 tile row_height band_rows
    return [expr {($y - $y0) / $row_height / $band_rows}]
}
proc tile_of {x} {
    lassign $::trim_grid x0 y0 tile row_height band_rows
    return [expr {int(floor(double($x - $x0) / $tile))}]
}

# tiles that hold a cell
array set kept {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
        continue
    }
    set band [band_of [$box yMin]]
    for {set k [tile_of [$box xMin]]} {$k <= [tile_of [expr {[$box xMax] - 1}]]} {incr k} {
        set kept($band,$k) 1
    }
    incr cells
}

# no two kept tiles that touch only at a corner
set changed 1
set added 0
while {$changed} {
    set changed 0
    foreach key [array names kept] {
        lassign [split $key ,] band k
        set above [expr {$band + 1}]
        foreach step {-1 1} {
            set side [expr {$k + $step}]
            if {[info exists kept($above,$side)] && ![info exists kept($band,$side)] && ![info exists kept($above,$k)]} {
                set kept($band,$side) 1
                set changed 1
                incr added
            }
        }
    }
}

# rows cut to the kept tiles
set sites_before 0
set sites_after 0
set pieces 0
foreach row $rows {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set band [band_of [$box yMin]]
    set name [$row getName]
    set orient [$row getOrient]
    incr sites_before [$row getSiteCount]
    set spans {}
    for {set k [tile_of $row_x0]} {$k <= [tile_of [expr {$row_x1 - 1}]]} {incr k} {
        if {![info exists kept($band,$k)]} {
            continue
        }
        set span_x0 [expr {max($row_x0, $x0 + $k * $tile)}]
        set span_x1 [expr {min($row_x1, $x0 + ($k + 1) * $tile)}]
        if {[llength $spans] && [lindex $spans end 1] == $span_x0} {
            lset spans end 1 $span_x1
        } else {
            lappend spans [list $span_x0 $span_x1]
        }
    }
    odb::dbRow_destroy $row
    set n 0
    foreach span $spans {
        lassign $span span_x0 span_x1
        set count [expr {($span_x1 - $span_x0) / $site_width}]
        if {$count <= 0} {
            continue
        }
        odb::dbRow_create $block ${name}_$n $site $span_x0 [$box yMin] $orient HORIZONTAL $count $site_width
        incr sites_after $count
        incr n
        incr pieces
    }
}

# every cell still stands in a row
array set spans_at {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend spans_at([$row_box yMin]) [list [$row_box xMin] [$row_box xMax]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set inside 0
    if {[info exists spans_at([$box yMin])]} {
        foreach span $spans_at([$box yMin]) {
            if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} {
                set inside 1
                break
            }
        }
    }
    if {!$inside} {
        error "trim_rows: [$inst getName] is left outside every row"
    }
}

puts [format "trim_rows: %d cells in %d tiles (%d added at corners); rows keep %d of %d sites (%.1f%%) in %d pieces" \
    $cells [array size kept] $added $sites_after $sites_before [expr {100.0 * $sites_after / $sites_before}] $pieces]
