# ASAP7 libraries, corners and parasitics shared by every OpenROAD stage
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Output pins of some ASAP7 cells carry timing groups that STA skips, and a
# few RVT XOR arcs of the fast library have no slow twin. The SRAMs' single
# view is read once for all corners.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# corners
# A stage that times only setup may name just the slow corner before it
# sources this file. The SRAMs have a typical view only, which serves every
# corner under a 10% derate.
if {![info exists corners]} {
    set corners {slow fast typical}
}
define_corners {*}$corners
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
    if {$corner ni $corners} {
        continue
    }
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

# Check that the SDC names only existing objects: STA warns and goes on, and a
# constraint that matches nothing would leave its paths unconstrained.
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set misses [regexp -all -inline -line {^.*(?:not found|no match|matches nothing|unmatched|no valid objects).*$} $messages]
    if {[llength $misses]} {
        error "$file names objects that do not exist:\n[join $misses \n]"
    }
}

# repair cells and parasitics, once a design is loaded
# Tiny and low-drive cells crowd the pins; DFFHQx4 has no scan twin. The tree
# is built on M5 and above, whose resistance is well under the platform's
# blended clock figure.
if {[ord::get_db_block] ne "NULL"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
}
