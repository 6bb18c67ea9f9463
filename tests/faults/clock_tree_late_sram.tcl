# deliberate test bug: puts a chain of six hold buffers in front of one SRAM clock pin, in the
# final database of a copy of the project
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/iotlb/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

set ram [$block findInst {bank_slice\[1\].u_bank.u_data_way1.u_macro}]
set clock_pin [$ram findITerm clk]
set net [$clock_pin getNet]
set box [$clock_pin getBBox]
$clock_pin disconnect

for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$stage]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_db $database
