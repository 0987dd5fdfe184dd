# deliberate fault: a standard cell moved 2 um east of a macro, inside its halo
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$macro xMax] + 2 * $dbu}] [expr {[$macro yMin] + 10 * $dbu}]
        break
    }
}
