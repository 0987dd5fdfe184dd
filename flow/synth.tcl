yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# kit cells and the SRAM stay black boxes
read_liberty -lib $liberty
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# elaborate
read_slang --best-effort-hierarchy --top $top -G NUM_KEYERS=$::env(NUM_KEYERS) {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# Keep the BIST engines apart until they are mapped, since synthesis would
# otherwise merge the equal registers of the program and preset lines into
# one flop between their channels, which then drives both lines' macros.
select -assert-mod-count [expr {$::env(NUM_KEYERS) + 2}] me_bist_engine*
setattr -mod -set keep_hierarchy 1 me_bist_engine*
flatten

# generic synthesis
synth -top $top -run :fine
synth -top $top -run fine:check

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# flip-flops from the slow corner
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# ABC's area script maps for delay once it is given the period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 6.0"
close $constraints
abc -D $::env(CLOCK_PERIOD_PS) -liberty $liberty {*}$dont_use_args -constr $out_dir/abc.constr \
    -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

# clean up and tie constants
setattr -mod -unset keep_hierarchy me_bist_engine*
flatten
splitnets
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# reports and netlist
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
