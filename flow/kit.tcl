set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set top donousa_me

# timing views, slow corner first
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

# A name in the SDC that matches nothing stops the stage, where OpenSTA would only warn.
proc read_constraints {path} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            ::sta::sta_error $id $message
        }
        ::sta::sta_warn_only $id $message
    }
    set failed [catch {read_sdc $path} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_only ::sta::sta_warn
    if {$failed} {
        error "constraints $path: $message"
    }
}

# cell choices, constraints and wire estimates, once the design is linked
proc prepare_timing {} {
    # the clock gate is instantiated by hand, never chosen by the tools
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

    # The kit's scan flops check SCD setup and hold whatever SCE holds, so the functional case analysis still
    # leaves the shift paths to hold repair.
    read_constraints constraints/func.sdc

    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Case analysis makes scan_en and test_mode constant, and the resizer leaves constant nets alone. Both are freed
# while the electrical repair buffers them, and held again for timing.
proc repair_design_with_test_pins {} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    repair_design
    set_case_analysis 0 $test_pins
}

# standard-cell and macro area over the core, as sign-off counts the utilization: fill cells aside
proc area_summary {} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    return [format "%d cells, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cells $cell_area \
        $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# every supply pin on its net
proc check_supply_pins {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
