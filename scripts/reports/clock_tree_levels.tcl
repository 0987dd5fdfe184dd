# The kit's file defines only the slow and fast corners, and corners cannot be added once a library is read,
# so its definition is widened by the typical corner, at which the clock power is reported.
rename define_corners define_kit_corners
proc define_corners {args} {
    define_kit_corners {*}$args typ
}
source flow/kit.tcl
rename define_corners {}
rename define_kit_corners define_corners
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib

proc fail {reason} {
    puts "CLOCK TREE LEVELS FAIL $reason"
    exit 1
}

if {![info exists ::env(INPUT)] || ![file exists $::env(INPUT)]} {
    fail "no database, set INPUT"
}
read_db $::env(INPUT)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast typ} {
        if {![file exists $::env(SPEF)/$corner.spef]} {
            fail "no $::env(SPEF)/$corner.spef"
        }
        read_spef -corner $corner $::env(SPEF)/$corner.spef
    }
    set parasitics "extracted, $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set typ [sta::find_scene typ]
puts "database $::env(INPUT), parasitics $parasitics"

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    return [sta::find_pin [pin_name $iterm]]
}

proc late {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc early {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}

proc slew_at {iterm scene} {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    return [expr {max([$vertex slew_scenes_string rise [list $scene] max 0 4],
        [$vertex slew_scenes_string fall [list $scene] max 0 4])}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [format "%7.3f %7.3f %7.3f" [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values]]
}

proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# wire length of a net, from its routed wire where it has one, else its half perimeter
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length 0
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set shape [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set point [$path cget -point]
            set x0 [$point getX]
            set y0 [$point getY]
            while {[$paths getNextShape $shape]} {
                set point [$shape cget -point]
                set x1 [$point getX]
                set y1 [$point getY]
                if {![[$shape cget -shape] isVia]} {
                    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                }
                set x0 $x1
                set y0 $y1
            }
        }
        odb::delete_dbWirePathShape $shape
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $paths
        return [expr {$length / double($::dbu)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# register clock pins, from the timer
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
}

# The tree below each clock port, one cell at a time: buffers and inverters, and every other cell that passes
# the clock on to loads of its own, such as a clock gate. The port's net is level 0, and a cell takes the level
# of the net that feeds it plus one.
set cells [dict create]
set sinks {}
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock [get_name $clock] has no port net"
        }
        lappend ports [$bterm getName]
        set pending [list [list [$bterm getNet] 0 [$bterm getName]]]
        set seen [dict create [$bterm getNet] 1]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry net level parent
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$inst getName]
                if {[$master getType] eq "CORE_ANTENNACELL"} continue
                if {[$master isBlock]} {
                    lappend sinks [list macro $iterm [expr {$level + 1}] $parent [$bterm getName]]
                    continue
                }
                if {[dict exists $registers $iterm]} {
                    lappend sinks [list register $iterm [expr {$level + 1}] $parent [$bterm getName]]
                    continue
                }
                set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                set repeater [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
                set below [output_net $inst]
                if {!$repeater && ($below eq "NULL" || ![llength [loads $below]])} {
                    lappend sinks [list other $iterm [expr {$level + 1}] $parent [$bterm getName]]
                    continue
                }
                dict set cells $name [dict create level [expr {$level + 1}] master [$master getName] \
                    kind [expr {$repeater ? "buffer" : "gate"}] parent $parent net $below input $iterm \
                    port [$bterm getName] loads [llength [loads $below]]]
                if {$below ne "NULL" && ![dict exists $seen $below]} {
                    dict set seen $below 1
                    lappend pending [list $below [expr {$level + 1}] $name]
                }
            }
        }
    }
}
if {![dict size $cells]} {
    fail "no clock tree cell below [join $ports {, }]"
}

# the chain of tree cells above a sink, nearest first
proc chain {parent} {
    set found {}
    while {[dict exists $::cells $parent]} {
        lappend found $parent
        set parent [dict get $::cells $parent parent]
    }
    return $found
}

# the net behind a chain of buffers, such as those that repairs put on a gate's enable
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set lib_cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
        if {$lib_cell eq "" || ![$lib_cell is_buffer]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Copies of a clock gate share the sources of its enables, and are reported under the shortest of their names.
set gate_groups [dict create]
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "gate"} continue
    set inst [$block findInst $name]
    set enables [lsort [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && $iterm ne [dict get $cell input] &&
        [$iterm getNet] ne "NULL" ? [[source_net [$iterm getNet]] getName] : [continue]}}]]
    dict lappend gate_groups $enables $name
}
set gate_names [dict create]
dict for {enables names} $gate_groups {
    set names [lsort -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} [lsort $names]]
    set label [expr {[llength $names] > 1 ? "[lindex $names 0] and [expr {[llength $names] - 1}] copies" : [lindex $names 0]}]
    foreach name $names {
        dict set gate_names $name $label
    }
}

# each sink under its nearest gate, or its port
proc subtree {parent port} {
    foreach name [chain $parent] {
        if {[dict get $::cells $name kind] eq "gate"} {
            return [dict get $::gate_names $name]
        }
    }
    return "$port ungated"
}

# sinks below each cell
set below [dict create]
foreach sink $sinks {
    lassign $sink kind iterm level parent
    foreach name [chain $parent] {
        dict update below $name counts {
            dict incr counts $kind
        }
    }
}

# Why each cell is there. Dummy loads drive nothing. The tree builder names its latency balancing buffers
# delaybuf and the buffer that splits the registers from the other sinks clkbuf_regs.
foreach name [dict keys $cells] {
    set cell [dict get $cells $name]
    set counts [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
    set net [dict get $cell net]
    set length [expr {$net eq "NULL" ? 0.0 : [wire_length $net]}]
    if {[dict get $cell kind] eq "gate"} {
        set role gate
    } elseif {![dict size $counts]} {
        set role "dummy load"
    } elseif {[dict keys $counts] eq "macro"} {
        set role "macro driver"
    } elseif {[string match delaybuf* $name]} {
        set role delay
    } elseif {[string match clkbuf_regs* $name]} {
        set role split
    } elseif {[llength [lmap iterm [loads $net] {expr {[dict exists $cells [[$iterm getInst] getName]] ? [continue] : 1}}]]} {
        set role leaf
    } elseif {[dict get $cell loads] == 1} {
        set role repeater
    } else {
        set role branch
    }
    dict set cells $name role $role
    dict set cells $name length $length
}

puts ""
puts "Depth by subtree"
puts ""
puts "Tree cells (buffers, inverters and gates) between the subtree's root and its sinks, and from the clock port."
puts ""
puts [format "%-48s %6s %6s %11s %11s" subtree sinks kind "below root" "from port"]
set depths [dict create]
foreach sink $sinks {
    lassign $sink kind iterm level parent port
    set chain [chain $parent]
    if {$kind eq "macro"} {
        set root "macro pins of [[$iterm getInst] getName]"
        set root_depth [llength $chain]
    } else {
        set root [subtree $parent $port]
        set root_depth [llength $chain]
        foreach name $chain {
            if {[dict get $cells $name kind] eq "gate"} {
                set root_depth [lsearch -exact $chain $name]
                break
            }
        }
    }
    dict lappend depths [list $root $kind] [list $root_depth [expr {$level - 1}]]
}
foreach key [lsort [dict keys $depths]] {
    lassign $key root kind
    set entries [dict get $depths $key]
    set inner [lmap entry $entries {lindex $entry 0}]
    set outer [lmap entry $entries {lindex $entry 1}]
    puts [format "%-48s %6d %6s %5d to %-3d %5d to %-3d" $root [llength $entries] $kind \
        [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner] [tcl::mathfunc::min {*}$outer] \
        [tcl::mathfunc::max {*}$outer]]
}

puts ""
puts "Cells by level"
puts ""
set levels [dict create]
set roles [dict create]
dict for {name cell} $cells {
    dict update levels [dict get $cell level] counts {
        dict incr counts [dict get $cell master]
    }
    dict update roles [dict get $cell level] counts {
        dict incr counts [dict get $cell role]
    }
}
puts [format "%-6s %-54s %s" level "cells by size" "cells by role"]
foreach level [lsort -integer [dict keys $levels]] {
    set sizes [lmap {master count} [lsort -stride 2 [dict get $levels $level]] {expr {"$count $master"}}]
    set kinds [lmap {role count} [lsort -stride 2 [dict get $roles $level]] {expr {"$count $role"}}]
    puts [format "%-6d %-54s %s" $level [join $sizes {, }] [join $kinds {, }]]
}

puts ""
puts "Wire capacitance by level, slow corner"
puts ""
puts "Nets driven from each level (level 0 is the clock port's net). Nets with a non-default rule are the\
    double-width trunk."
puts ""
puts [format "%-6s %6s %10s %12s %10s %12s %12s" level nets "wire (pF)" "length (um)" "rule nets" "rule (pF)" \
    "rule (um)"]
set wires [dict create]
set nets {}
foreach port $ports {
    lappend nets [list [[$block findBTerm $port] getNet] 0]
}
dict for {name cell} $cells {
    if {[dict get $cell net] ne "NULL"} {
        lappend nets [list [dict get $cell net] [dict get $cell level]]
    }
}
foreach entry $nets {
    lassign $entry net level
    set cap [[sta::find_net [$net getName]] wire_capacitance $slow max]
    set length [wire_length $net]
    set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
    dict update wires $level figures {
        dict incr figures nets
        dict set figures cap [expr {[dict exists $figures cap] ? [dict get $figures cap] + $cap : $cap}]
        dict set figures length [expr {[dict exists $figures length] ? [dict get $figures length] + $length : $length}]
        dict incr figures ruled $ruled
        foreach {key value} [list ruled_cap $cap ruled_length $length] {
            dict set figures $key [expr {([dict exists $figures $key] ? [dict get $figures $key] : 0.0) +
                ($ruled ? $value : 0.0)}]
        }
    }
}
set total [dict create]
foreach level [lsort -integer [dict keys $wires]] {
    set figures [dict get $wires $level]
    puts [format "%-6d %6d %10.3f %12.0f %10d %12.3f %12.0f" $level [dict get $figures nets] \
        [expr {[dict get $figures cap] * 1e12}] [dict get $figures length] [dict get $figures ruled] \
        [expr {[dict get $figures ruled_cap] * 1e12}] [dict get $figures ruled_length]]
    foreach key {nets cap length ruled ruled_cap ruled_length} {
        dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0) + [dict get $figures $key]}]
    }
}
puts [format "%-6s %6d %10.3f %12.0f %10d %12.3f %12.0f" all [dict get $total nets] \
    [expr {[dict get $total cap] * 1e12}] [dict get $total length] [dict get $total ruled] \
    [expr {[dict get $total ruled_cap] * 1e12}] [dict get $total ruled_length]]

# A delay chain is a run of delay buffers, reported once from its top with what it holds back.
puts ""
puts "Cells added for balancing, delay and dummy loads"
puts ""
set roles_all [dict create]
dict for {name cell} $cells {
    dict update roles_all [dict get $cell role] names {
        lappend names $name
    }
}
foreach role {delay split repeater "dummy load" "macro driver"} {
    set names [expr {[dict exists $roles_all $role] ? [dict get $roles_all $role] : {}}]
    set sizes [dict create]
    foreach name $names {
        dict incr sizes [dict get $cells $name master]
    }
    set text [join [lmap {master count} [lsort -stride 2 $sizes] {expr {"$count $master"}}] {, }]
    puts [format "%-13s %5d  %s" $role [llength $names] $text]
}
puts ""
set delay_tops {}
foreach name [expr {[dict exists $roles_all delay] ? [dict get $roles_all delay] : {}}] {
    set parent [dict get $cells $name parent]
    if {![dict exists $cells $parent] || [dict get $cells $parent role] ne "delay"} {
        lappend delay_tops $name
    }
}
foreach top [lsort -dictionary $delay_tops] {
    set length 0
    set name $top
    while {1} {
        incr length
        set next {}
        foreach iterm [loads [dict get $cells $name net]] {
            set load [[$iterm getInst] getName]
            if {[dict exists $cells $load]} {
                lappend next $load
            }
        }
        if {[llength $next] != 1 || [dict get $cells [lindex $next 0] role] ne "delay"} break
        set name [lindex $next 0]
    }
    set gates {}
    set free 0
    foreach sink $sinks {
        lassign $sink kind iterm level parent
        if {$kind ne "register"} continue
        set chain [chain $parent]
        if {$top ni $chain} continue
        set below_top [lrange $chain 0 [expr {[lsearch -exact $chain $top] - 1}]]
        set gate ""
        foreach name $below_top {
            if {[dict get $cells $name kind] eq "gate"} {
                set gate [dict get $gate_names $name]
            }
        }
        if {$gate eq ""} {
            incr free
        } else {
            dict incr gates $gate
        }
    }
    if {[dict size $gates] && !$free} {
        set reason "gated branch held back to the free registers"
    } elseif {$free && ![dict size $gates]} {
        set reason "free registers held back to the gated branches"
    } else {
        set reason "mixed branch"
    }
    puts [format "%d delay buffers from %s at level %d: %s, %d free registers, gates: %s" $length $top \
        [dict get $cells $top level] $reason $free [expr {[dict size $gates] ? [join [dict keys $gates] {, }] : "none"}]]
}
set dummies [expr {[dict exists $roles_all "dummy load"] ? [dict get $roles_all "dummy load"] : {}}]
if {[llength $dummies]} {
    set hosts [dict create]
    foreach name $dummies {
        set parent [dict get $cells $name parent]
        dict incr hosts [expr {[dict exists $cells $parent] ? [dict get $cells $parent role] : "port"}]
    }
    puts "dummy loads hang on nets driven by: [join [lmap {role count} $hosts {expr {"$count $role"}}] {, }]"
}

puts ""
puts "Clock arrival at the sinks"
puts ""
puts "Late arrival at the slow corner, early arrival at the fast corner, and clock pin slew at the typical and slow\
    corners."
puts ""
puts [format "%-48s %6s %23s %23s %8s %8s" "clock, gate or macro" sinks "slow min, mean, max" "fast min, mean, max" \
    "slew typ" "slow"]
set arrivals [dict create]
foreach sink $sinks {
    lassign $sink kind iterm level parent port
    if {$kind eq "other"} continue
    if {$kind eq "macro"} {
        set keys [list "$port macro pins"]
    } else {
        set keys [list $port [subtree $parent $port]]
    }
    set figures [list [late $iterm] [early $iterm] [slew_at $iterm $typ] [slew_at $iterm $slow]]
    foreach key $keys {
        dict lappend arrivals $key $figures
    }
}
foreach key [lsort [dict keys $arrivals]] {
    set entries [dict get $arrivals $key]
    puts [format "%-48s %6d %23s %23s %8.3f %8.3f" $key [llength $entries] \
        [spread [lmap entry $entries {lindex $entry 0}]] [spread [lmap entry $entries {lindex $entry 1}]] \
        [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]] \
        [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]]
}
foreach port $ports {
    if {![dict exists $arrivals $port]} continue
    set values [lmap entry [dict get $arrivals $port] {lindex $entry 0}]
    set fast [lmap entry [dict get $arrivals $port] {lindex $entry 1}]
    puts [format "%s skew %.3f ns slow, %.3f ns fast" $port \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
}

# Each pair of macros shares one delay line, whose registers between the two macros it leads.
puts ""
puts "Macro clock lead over the registers between each pair"
puts ""
puts [format "%-28s %8s %10s %10s %10s %10s" "delay line" registers "macro slow" "regs slow" "lead slow" "lead fast"]
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend pairs [regsub {\.u_ram_(low|high)\.u_macro$} [$inst getName] {}] $inst
    }
}
set channel_pins [dict create]
dict for {delay_line macros} $pairs {
    set bottom inf
    set top -inf
    set left inf
    set right -inf
    set pins {}
    foreach macro $macros {
        set box [$macro getBBox]
        set bottom [expr {min($bottom, [$box yMax])}]
        set top [expr {max($top, [$box yMin])}]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    set channel {}
    foreach sink $sinks {
        lassign $sink kind iterm
        if {$kind ne "register"} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {[string first "$delay_line." [$inst getName]] == 0 && $x >= $left && $x <= $right && $y >= $bottom &&
                $y <= $top} {
            lappend channel $iterm
            dict set channel_pins $iterm 1
        }
    }
    if {![llength $pins] || ![llength $channel]} {
        puts [format "%-28s %8d no clocked macro pins or no registers between the pair" $delay_line [llength $channel]]
        continue
    }
    set macro_slow [mean [lmap pin $pins {late $pin}]]
    set macro_fast [mean [lmap pin $pins {early $pin}]]
    set register_slow [mean [lmap pin $channel {late $pin}]]
    set register_fast [mean [lmap pin $channel {early $pin}]]
    puts [format "%-28s %8d %10.3f %10.3f %10.3f %10.3f" $delay_line [llength $channel] $macro_slow $register_slow \
        [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}]]
}

set between [dict create]
foreach sink $sinks {
    lassign $sink kind iterm level parent port
    if {$kind ne "register"} continue
    dict lappend between [list $port [expr {[dict exists $channel_pins $iterm] ? "between the pairs" : "elsewhere"}]] \
        [late $iterm]
}
foreach key [lsort [dict keys $between]] {
    lassign $key port place
    if {![dict exists $between [list $port "between the pairs"]]} continue
    set values [dict get $between $key]
    puts [format "%s registers %s: %d, slow min, mean, max %s" $port $place [llength $values] [spread $values]]
}
puts ""
puts "Clock power at the typical corner"
puts ""
puts "Clock activity from the clocks' periods, and the default activity on data."
puts ""
report_power -corner typ
set power [dict create]
dict for {name cell} $cells {
    set figures [sta::instance_power [sta::find_instance $name] $typ]
    dict update power [dict get $cell master] entry {
        dict incr entry count
        dict set entry total [expr {([dict exists $entry total] ? [dict get $entry total] : 0.0) + [lindex $figures 3]}]
        dict set entry internal [expr {([dict exists $entry internal] ? [dict get $entry internal] : 0.0) +
            [lindex $figures 0]}]
    }
}
puts [format "%-18s %6s %12s %14s" "tree cell" count "total (mW)" "internal (mW)"]
set sum 0.0
foreach master [lsort [dict keys $power]] {
    set entry [dict get $power $master]
    set sum [expr {$sum + [dict get $entry total]}]
    puts [format "%-18s %6d %12.3f %14.3f" $master [dict get $entry count] [expr {[dict get $entry total] * 1e3}] \
        [expr {[dict get $entry internal] * 1e3}]]
}
puts [format "%-18s %6d %12.3f" all [dict size $cells] [expr {$sum * 1e3}]]
