# rows end at macros and at every hard keep-out, so that no rail is left without a strap above it
cut_rows

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set keep_out [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax]
            || [$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left_sites [expr {([$keep_out xMin] - [$box xMin]) / $site_width}]
        set right_x [expr {[$box xMin] + int(ceil(double([$keep_out xMax] - [$box xMin]) / $site_width)) * $site_width}]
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
