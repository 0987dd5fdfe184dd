set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set top donousa_me

# Time the standard cells with the flow platform's Liberty files, revision 0.1.3, which sign-off times with.
# The kit's own revision 0.1.4 has other pin capacitances and tables and read release 2.0's final layout
# 0.09 ns below sign-off on the same parasitics.
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(CELL_LIBERTY)]} {
    set cell_liberty $::env(CELL_LIBERTY)
}

# timing views, slow corner first
define_corners slow fast
read_liberty -corner slow $cell_liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $cell_liberty/sg13g2_stdcell_fast_1p32V_m40C.lib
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

    # Wire resistance and capacitance come from a fit to the kit's extraction of the routed layout
    # (scripts/correlation), since the platform's values put Metal5 at half its extracted capacitance and
    # Metal2 and Metal3 at several times their resistance.
    # The fit is to the nominal extraction, so the capacitance is scaled by corner as the extraction is. The
    # global routes' estimate read the slow corner 12% light without the scale.
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach {layer capacitance} {Metal2 1.28E-04 Metal3 1.47E-04 Metal4 1.49E-04 Metal5 1.82E-04} {
            set_layer_rc -corner $corner -layer $layer -resistance 4.4E-04 -capacitance [expr {$scale * $capacitance}]
        }
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance 2.0E-02
    }
    set_layer_rc -via TopVia1 -resistance 4.0E-03
    set_layer_rc -via TopVia2 -resistance 2.2E-04
    set_wire_rc -signal -resistance 9.4E-04 -capacitance 1.68E-04

    # The clock wires follow a fit of the tree's estimated arrivals to the final extraction of release 1.4,
    # where the platform's estimate read the registers' clock 0.10 to 0.23 ns late. Capacitance is scaled by
    # corner as the extraction is. The tree stage estimates the trunk and port nets on models of their own
    # (flow/cts/common.tcl).
    set_clock_wire $::leaf_wire
}

# clock wire model, kohm and pF a micron by corner
set leaf_wire {slow {2.0E-03 1.344E-04} fast {2.0E-03 1.056E-04}}

proc set_clock_wire {model} {
    dict for {corner wire} $model {
        set_wire_rc -clock -corner $corner -resistance [lindex $wire 0] -capacitance [lindex $wire 1]
    }
}

# Case analysis makes scan_en and test_mode constant, and the resizer leaves constant nets alone. Both are freed
# while the electrical repair buffers them, and held again for timing.
#
# Every electrical repair keeps a fifth of each slew and capacitance limit in hand. Routed wires grew a repair
# buffer's load from under 300 fF to 407 fF, and the antenna diodes that come after the last repair added
# slew to the test_mode net.
#
# The repair also holds every net to a slew of 1.0 ns, against the library's 2.51 ns, and the library's own
# limits come back for every later check. At the library's limit a nand4_1 drove 0.074 pF of the settings'
# reference net at a slew of 1.36 ns, 1.16 ns of delay that no later timing repair took out.
set repair_slew_limit 1.0
set library_slew_limit 2.51

proc repair_design_with_test_pins {} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    set_max_transition $::repair_slew_limit [current_design]
    repair_design -slew_margin 20 -cap_margin 20
    set_max_transition $::library_slew_limit [current_design]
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
