# L2 strip fence
# The architecture puts the L2 port registers, the fill broadcast, the miss arbiter and the command
# decoder in the north strip. The placer put the miss buffers' control and the arbiter in column
# channel 1 and the centre channel instead, which lie at the same wire length from the L2 ports and
# the banks' miss pins but at a lower density, so the hold decoded from the L2 command port crossed
# about 200 ps of repeaters to reach the buffers' pops (-124.4 ps, top_route_12). The L2 interface,
# the command decoder and the gates that drive only them are therefore fenced into the north strip
# under the span of the L2 ports for the global placement.
# The fence is released before any repair. Held through every stage, in the strip's upper 10 um so
# that buffers outside the group could sit below it, it raised the strip's worst M2 and M4 tiles on
# the placement's map from 63 and 74% to 77 and 84%, and the route of every net did not converge
# (top_route_15, top_route_17).

proc l2_strip_members {block} {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_(l2|command)\.} [$inst getName]]} { dict set members $inst 1 }
    }
    set named [dict size $members]
    # A gate that synthesis left unnamed joins when every load of its outputs is a member.
    set work [dict keys $members]
    while {[llength $work] > 0} {
        set inst [lindex $work end]
        set work [lreplace $work end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set gate [$driver getInst]
            if {[dict exists $members $gate] || ![regexp {^_[0-9]+_$} [$gate getName]]} continue
            set inside 1
            foreach output [$gate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]] > 0} { set inside 0; break }
                foreach load [[$output getNet] getITerms] {
                    if {$load ne $output && ![dict exists $members [$load getInst]]} { set inside 0; break }
                }
                if {!$inside} break
            }
            if {$inside} {
                dict set members $gate 1
                lappend work $gate
            }
        }
    }
    puts "L2 strip: $named named cells and [expr {[dict size $members] - $named}] gates that drive only them"
    return [dict keys $members]
}

proc l2_strip_fence {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x_min [expr {1 << 40}]
    set x_max 0
    foreach bterm [$block getBTerms] {
        if {![string match l2_* [$bterm getName]]} continue
        set x_min [expr {min($x_min, [[$bterm getBBox] xMin])}]
        set x_max [expr {max($x_max, [[$bterm getBBox] xMax])}]
    }
    set north_top 0
    foreach inst [$block getInsts] {
        if {[string match l15_bank* [[$inst getMaster] getName]]} { set north_top [expr {max($north_top, [[$inst getBBox] yMax])}] }
    }
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set margin [ord::microns_to_dbu 5.0]
    set x0 [expr {[$core xMin] + (($x_min - $margin - [$core xMin]) / $site_width) * $site_width}]
    set x1 [expr {[$core xMin] + (($x_max + $margin - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($north_top - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set y1 [$core yMax]
    set region [odb::dbRegion_create $block l2_strip]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region l2_strip]
    set members [l2_strip_members $block]
    foreach inst $members { $group addInst $inst }
    puts [format "L2 strip fence: x %.3f to %.3f um, y %.3f to %.3f um, %d cells" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] [llength $members]]
}

proc l2_strip_release {} {
    set block [ord::get_db_block]
    set group [$block findGroup l2_strip]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion l2_strip]
    puts "L2 strip fence released"
}
