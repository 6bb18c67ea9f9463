# Synthesis of iotlb to ASAP7 LVT at the slow corner
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# libraries
set lvt_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set sequential_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_64x256.lib]

# The RTL instantiates the RVT clock gate, so its library is read as a black box too.
foreach lib [concat $lvt_libs $macro_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]] {
    read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, and the platform bars the tiny and scan cells from mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $lvt_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

# elaboration
# SYNTH_DEFINES selects a revision, for example IOTLB_ECO.
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend define_args -D$define
    }
}
read_slang --top iotlb --threads $::env(THREADS) {*}$define_args {*}$::env(RTL_FILES)
hierarchy -check -top iotlb

# coarse and fine generic synthesis, flat
synth -top iotlb -flatten -run :fine
synth -top iotlb -run fine:check -noabc
chformal -remove
opt -purge

# Flops take the name of the register they hold, which keeps the
# equivalence check register by register.
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# logic
# The platform's FAx1 and HAxp5 adder cells are not mapped, since their chains
# are slower at this size than what ABC's structural script builds. ABC aims
# at the 1000 ps period, with each gate loaded by about four buffer inputs.
set abc_steps {&get -n; &st; &dch; &nf}
for {set pass 0} {$pass < 5} {incr pass} {
    append abc_steps {; &st; &syn2; &if -g -K 6; &synch2; &nf}
}
append abc_steps {; &put}
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script "+$abc_steps" -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use_args

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# netlist
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# cell count and area by kind
set stat_args [concat $liberty_args [list -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]
tee -q -o $reports/synth_stat.txt stat {*}$stat_args

array set count {flops 0 gates 0 logic 0 macros 0}
array set area {flops 0 gates 0 logic 0 macros 0}
set handle [open $reports/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\d+)\s+([-+.0-9E]+)\s+(\S+_ASAP7_75t_\S+|fakeram\S+)$} $line -> number cell_area cell]} {
        continue
    }
    switch -glob $cell {
        DFF* - SDF* { set kind flops }
        ICG* { set kind gates }
        fakeram* { set kind macros }
        default { set kind logic }
    }
    incr count($kind) $number
    set area($kind) [expr {$area($kind) + $cell_area}]
}
close $handle
set handle [open $reports/synth_kinds.txt w]
foreach kind {flops gates logic macros} {
    set line [format "synth %-7s %7d cells %10.1f um2" $kind $count($kind) $area($kind)]
    puts $line
    puts $handle $line
}
close $handle
