source flow/kit.tcl
source flow/timing.tcl
set out_dir $::env(OUT_DIR)
read_db $::env(INPUT)
prepare_timing

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

source flow/cts/common.tcl
source flow/cts/tree.tcl
source flow/cts/sizing.tcl
source flow/cts/macro_clock.tcl
source flow/cts/arrival_plan.tcl
source flow/cts/repair.tcl
source flow/cts/reports.tcl
