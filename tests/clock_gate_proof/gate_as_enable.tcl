yosys -import

# Every register clocked by a clock gate takes the gate's input clock, with the
# gate's open condition as its clock enable. Enables of their own become
# multiplexers first, so that each register has one enable.
dffunmap -ce-only

proc selected {args} {
    return [split [string trim [yosys tee -q -s result.string select -list {*}$args]] "\n"]
}

set paths [selected t:clock_path]
if {![llength $paths]} {
    error "no clock gate in the design"
}
foreach path $paths {
    set module [string range $path 0 [expr {[string first / $path] - 1}]]
    set local [string range $path [expr {[string length $module] + 1}] end]
    set gate [string range $local 0 end-[string length .u_clock_path]]
    if {[regexp {[][*?]} $local]} {
        error "clock gate $gate has a name that selections cannot match"
    }
    yosys cd $module

    # the gate's loads: clock pins of registers only, and no further gate
    set gated [list $local {%co:+[clock_out]} w:* %i]
    set loads [selected {*}$gated %co t:* %i]
    set flops [selected {*}$gated {%co:+[CLK]} t:\$dff t:\$adff t:\$aldff %u %u %i]
    if {![llength $flops] || [llength $loads] != [llength $flops]} {
        error "clock gate $gate drives more than the clock pins of registers: $loads"
    }

    foreach {plain enabled} {$dff $dffe $adff $adffe $aldff $aldffe} {
        chtype -map $plain $enabled {*}$gated {%co:+[CLK]} t:$plain %i
    }
    setparam -set EN_POLARITY 1 {*}$gated {%co:+[CLK]} t:\$dffe t:\$adffe t:\$aldffe %u %u %i
    foreach flop $flops {
        set cell [string range $flop [expr {[string first / $flop] + 1}] end]
        connect -port $cell EN $gate.gate_open
        connect -port $cell CLK $gate.clk
    }
    yosys cd ..
    log "clock gate $gate: [llength $flops] registers take its enable"
}
delete t:clock_path
opt_clean
