# The timing ECO's threshold voltage swaps, applied to the router's database
# flow/eco.tcl decides the swaps on extracted wires and writes them as a
# list; the database that it extracted is not passed on, since OpenRCX
# orders its wires. Each swap keeps the cell's outline, pins and
# obstructions, so every wire stays as the router left it.
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

set count 0
proc swap_master {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco swap: no instance $name or master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco swap: $name from [$old getName] to $master_name changes the outline"
    }
    $inst swapMaster $master
    incr ::count
}
source $::env(RESULTS_DIR)/5_3_eco_swaps.tcl
puts "eco apply: $count threshold voltage swaps"
write_db $::env(RESULTS_DIR)/5_3_eco.odb
