# deliberate test bug: turns one bank macro so its pins face away from its channel and moves
# a root port pin off its place in port order, in the placed database of a copy of the project
read_db build/iotlb/3_place.odb
set block [ord::get_db_block]

# macro orientation
set macro [$block findInst {bank_slice\[2\].u_bank.u_tag_way0.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# pin order on the south edge
set port [$block findBTerm {rp_req_data[3]}]
foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 200000 0 200024 192
$pin setPlacementStatus PLACED

write_db build/iotlb/3_place.odb
