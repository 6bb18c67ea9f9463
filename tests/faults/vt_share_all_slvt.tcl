# deliberate test bug: swaps every standard cell that has an SLVT twin to it, in the final
# database of a copy of the project
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iotlb/6_final.odb"}]
read_db $database
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        # held cells refuse a new master, so they are released for the swap
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
        $inst setDoNotTouch $held
    }
}
puts "$swapped cells swapped to SLVT"

write_db $database
