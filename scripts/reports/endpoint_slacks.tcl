source flow/kit.tcl
source flow/timing.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1

# the final stage's order of parasitics and constraints, in the given mode
set folder $::env(SPEF)
read_corner_parasitics $folder
foreach file [dict get {func {func} bist {func bist} shift {shift}} $::env(MODE)] {
    read_constraints constraints/$file.sdc
}
set_propagated_clock [all_clocks]
read_corner_parasitics $folder

# worst slack of each endpoint, setup at the slow corner and hold at the fast one
set output [open $::env(OUTPUT) w]
foreach {corner delay} {slow max fast min} {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
        -format end -digits 6
    set report [sta::redirect_string_end]
    set rows 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max_delay/setup|min_delay/hold) group .+$} $line]
            || [regexp {^\[WARNING STA-1010\] No common period} $line]
            || [regexp {^(Required|Endpoint)\s} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            error "endpoint report line not read: $line"
        }
        puts $output "$corner\t$delay\t$slack\t$pin"
        incr rows
    }
    if {$rows == 0} {
        error "no endpoints reported at the $corner corner"
    }
}
close $output
