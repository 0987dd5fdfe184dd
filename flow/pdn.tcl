source flow/kit.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

# supply nets, the macros' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs every twentieth of the die's width W, so that every fourth pair is centred on the supply
# taps at (i + 0.5) W/5. The rails reach TopMetal1 through via stacks, and Metal5 carries current between the
# pairs. At a tenth of W, the workload's current left the Metal1 rails beside the via stacks at 0.29 mA, 0.66
# mA/um against the specification's 0.48, so the pitch was halved.
set pair_width 16.0
set pair_spacing 4.0
set pair_pitch [expr {$die_width / 20.0}]
set pair_offset [expr {$pair_pitch - $core_x - $pair_width - $pair_spacing / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps run midway between rails, one pair every five rows. pdngen drops the rails' via stacks next to
# straps wider than about 1 um, so the pairs are kept narrow and many.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 2.78 -pitch 18.9 -offset 8.95
add_pdn_stripe -grid core -layer TopMetal1 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset $pair_offset
# Four cuts a rail are enough for its current and leave Metal2 to Metal5 open under the wide straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 stripes across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, every grid shape reached from the straps
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out_dir/pdn.odb
