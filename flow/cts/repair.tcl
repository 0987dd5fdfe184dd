# Port budgets count from the registers' mean clock arrival, which the constraints find once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_tree_parasitics
repair_design_with_test_pins

# timing repair, setup first, then hold at the fast corner with a small margin
# The setup repair strings new buffers into chains that only add delay, nine of them 0.94 ns on a keyer's
# product path at 6.734 ns. Chains of three or more come out, and setup is repaired again by sizing alone.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.05
set chained [buffer_chains $before]
puts "new buffers in chains [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin 0.05 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
detailed_placement

# short links in one row
# A cell of the tree and its only load that stand at one place, a chain of gate copies or a delay cell in
# front of a cell, go into one row. Across two rows their double-width net would run upright between the two
# pins' taper regions, where the router draws it at the default width.
proc rows_apart {} {
    set links {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
        set driver [$net getFirstOutput]
        set sinks [loads $net]
        if {$driver eq "NULL" || [llength $sinks] != 1} continue
        set source [$driver getInst]
        set sink [[lindex $sinks 0] getInst]
        lassign [$source getLocation] source_x source_y
        lassign [$sink getLocation] x y
        if {$y != $source_y && abs($x - $source_x) + abs($y - $source_y) <= 20 * $::dbu} {
            lappend links [list $source $sink]
        }
    }
    return $links
}

# A load goes to the free stretch of its driver's row nearest the driver, on the row's sites and in its
# orientation, within 20 um, and where that row has no room, the driver goes to the load's row.
proc move_into_row {source sink cells} {
    set row_y [[$source getBBox] yMin]
    set row ""
    foreach candidate [$::block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $row_y} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        return 0
    }
    set site [[$row getSite] getWidth]
    set row_left [[$row getBBox] xMin]
    set row_right [[$row getBBox] xMax]
    set width [[$sink getMaster] getWidth]
    set centre [[$source getBBox] xMax]
    set taken [lsort -integer -index 0 [expr {[dict exists $cells $row_y] ? [dict get $cells $row_y] : {}}]]
    set best ""
    set start $row_left
    foreach interval [concat $taken [list [list $row_right $row_right]]] {
        lassign $interval left right
        set low [expr {$row_left + (($start - $row_left + $site - 1) / $site) * $site}]
        if {$low + $width <= $left} {
            set x [expr {min(max($low, $centre), $row_left + (($left - $width - $row_left) / $site) * $site)}]
            if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
                set best $x
            }
        }
        set start [expr {max($start, $right)}]
    }
    if {$best eq "" || abs($best - $centre) > 20 * $::dbu} {
        return 0
    }
    $sink setOrient [$row getOrient]
    $sink setLocation $best $row_y
    return 1
}
for {set pass 0} {$pass < 3 && [llength [set links [rows_apart]]]} {incr pass} {
    foreach link $links {
        lassign $link source sink
        lassign [$source getLocation] x y
        $sink setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
    }
    detailed_placement
}
set cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach link [rows_apart] {
    lassign $link source sink
    if {[move_into_row $source $sink $cells] || [move_into_row $sink $source $cells]} {
        foreach inst $link {
            set box [$inst getBBox]
            dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
set links [rows_apart]
puts "tree links across rows [llength $links]"

check_placement -verbose
estimate_tree_parasitics
plan_status "after timing repair"
