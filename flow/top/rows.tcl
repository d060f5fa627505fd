# rows end at macros and at every hard keep-out, so that no rail is left without a strap above it
# Macros are cut out with 1 um to spare at their north and south edges, which keeps the two rows above the
# partitions for the column ports' buffers. The kit's cut_rows drops those rows as well.
set block [ord::get_db_block]
set spare [ord::microns_to_dbu 1.0]
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [expr {[$box yMin] - $spare}] [$box xMax] [expr {[$box yMax] + $spare}]]
    }
}

foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left_sites [expr {($x0 - [$box xMin]) / $site_width}]
        set right_x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site_width)) * $site_width}]
        set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $site_width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right_sites $site_width
        }
    }
}
