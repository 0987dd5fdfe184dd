# deliberate fault: the scan flip-flops of one spare group removed
set block [ord::get_db_block]
set group ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_sdfrbpq_1_[0-9]+$} [$inst getName] -> name] && ($group eq "" || $name eq $group)} {
        set group $name
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
