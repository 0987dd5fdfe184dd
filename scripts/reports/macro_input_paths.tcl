source flow/kit.tcl
source flow/timing.tcl
read_db $::env(INPUT)
prepare_timing
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)/$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# centre band between the macro rows
set south_top 0
set north_bottom 1e12
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
if {$south_top == 0 || $north_bottom == 1e12} {
    puts "MACRO INPUT PATHS FAIL no macro rows found"
    exit 1
}
puts [format "centre band from y %.1f to %.1f um" [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}]]

# worst path into each functional macro input
set pins 0
set from_band 0
set bist_from_band 0
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set name [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/$name"]
        sta::redirect_string_begin
        report_checks -to $pin -path_delay max -corner slow -format full -digits 3
        set report [sta::redirect_string_end]
        if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
            continue
        }
        incr pins
        set start_inst [$block findInst $start]
        if {$start_inst eq "NULL"} {
            set start_inst [$block findInst [string map {[ \\[ ] \\]} $start]]
        }
        if {$start_inst eq "NULL"} {
            set place "port"
        } else {
            set y [lindex [$start_inst getLocation] 1]
            set depth [expr {min($y - $south_top, $north_bottom - $y) / double($dbu)}]
            set place [expr {$depth > 0 ? [format "centre band, %.1f um in" $depth] : "channel"}]
        }
        if {[string match "centre band*" $place]} {
            if {[string match *_BIST_* $name]} {
                incr bist_from_band
            } else {
                incr from_band
            }
        }
        lappend rows [list $slack "[$inst getName]/$name" $start $place]
    }
}
if {$pins == 0} {
    puts "MACRO INPUT PATHS FAIL no timed macro input"
    exit 1
}

foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts [format "%8.3f  %s  <-  %s (%s)" {*}$row]
}
# registers in the centre band that start paths into macro inputs
set starts [dict create]
foreach row $rows {
    if {[string match "centre band*" [lindex $row 3]]} {
        dict lappend starts "[lindex $row 2] ([lindex $row 3])" [lindex $row 0]
    }
}
dict for {start slacks} $starts {
    puts [format "%4d inputs, worst slack %.3f ns, from %s" [llength $slacks] [tcl::mathfunc::min {*}$slacks] $start]
}
puts "$pins timed macro inputs, $from_band functional and $bist_from_band BIST inputs with a worst path that starts in the centre band"
