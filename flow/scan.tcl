# Scan flops: every DFFHQN becomes the SDFH of the same drive, scan enable on scan_en
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
source [file dirname [info script]]/level.tcl
set scan_enable [inner_net $block scan_en]

# SDFH has the same CLK, D and QN as DFFHQN plus SE and SI, so each flop is
# rebuilt under its own name. The reset synchronizers' flops have an
# asynchronous clear, which no scan flop has, and stay as they are.
set flops [lmap inst [$block getInsts] {
    expr {[string match DFFHQNx* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $flops {
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan [llength $flops] flops replaced by scan flops"

write_db $results/2_2_scan.odb
