# deliberate test bug: cuts one register's clock pin from its tree, in the final database of a
# copy of the project
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iotlb/6_final.odb"}]
read_db $database

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [$inst getName]
    }
}
set register [[ord::get_db_block] findInst [lindex [lsort $registers] 0]]
[$register findITerm CLK] disconnect
puts "clock pin of [$register getName] cut"

write_db $database
