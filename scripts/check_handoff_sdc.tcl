# Times the hand-off folder alone (netlist, SPEF, SDC of one mode) with the kit's Liberty,
# and compares each corner's worst setup and hold slack with the flow's reading of the final layout
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set flow_figures $::env(HANDOFF_FIGURES)
source [file dirname [info script]]/handoff_timing.tcl

# kit Liberty, as the flow reads it
suppress_msg 1212 1111 1140
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {slow fast typical}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF typical TT} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# the hand-off folder
# The SDC's reference pins are written out, so it needs no wires and goes first.
read_verilog $handoff/iotlb.v
link_design iotlb
sta::redirect_string_begin
set status [catch {read_sdc $handoff/iotlb_$mode.sdc} problem]
set messages [sta::redirect_string_end]
if {$status} {
    error "check_handoff_sdc: reading iotlb_$mode.sdc: $problem"
}
if {[regexp -line {^.*(not found|no match|matches nothing|unmatched|no valid objects|Error|Warning).*$} $messages line]} {
    error "check_handoff_sdc: reading iotlb_$mode.sdc: $line"
}
foreach corner $corners {
    read_spef -corner $corner $handoff/iotlb.spef
}

# each corner against the flow's figures, to a tenth of a picosecond
set own_figures [file rootname $flow_figures]_handoff.txt
write_worst_slacks $own_figures $mode $corners
set file [open $flow_figures]
set expected [split [string trim [read $file]] \n]
close $file
set file [open $own_figures]
set found [split [string trim [read $file]] \n]
close $file
set failures {}
set compared 0
foreach line $expected {
    if {![regexp {^handoff_timing: mode (\S+) corner (\S+) setup (\S+) hold (\S+)$} $line -> flow_mode corner setup hold]} {
        error "check_handoff_sdc: unparsed line in $flow_figures: $line"
    }
    set match [lsearch -inline -regexp $found "^handoff_timing: mode $flow_mode corner $corner "]
    if {$flow_mode ne $mode || $match eq ""} {
        lappend failures "no figures of mode $flow_mode at the $corner corner"
        continue
    }
    regexp {setup (\S+) hold (\S+)$} $match -> own_setup own_hold
    foreach side {setup hold} flow [list $setup $hold] own [list $own_setup $own_hold] {
        set difference [expr {abs($own - $flow)}]
        puts [format "check_handoff_sdc: %s %s %s: flow %.3f ps, hand-off %.3f ps, difference %.3f ps" \
            $mode $corner $side $flow $own $difference]
        if {$difference >= 0.05} {
            lappend failures "$corner $side differs by [format %.3f $difference] ps"
        }
        incr compared
    }
}
if {$compared != 6 || [llength $failures]} {
    puts "check_handoff_sdc: FAIL mode $mode: [join $failures {, }] ($compared of 6 figures compared)"
    exit 1
}
puts "check_handoff_sdc: PASS mode $mode"
