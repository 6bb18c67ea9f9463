# Effective capacitance of the input pins for the die's driver, at one corner
# The clk pin's port wire has about 1.6 kohm and 12 fF and shields most of it
# from the driver: as a lump, its 14.6 fF would slow the specified
# BUFx4_ASAP7_75t_L by about 8 ps. Some data pins have long port wires too
# (axi_rdata, up to 5.4 fF). OpenSTA's delay calculator reduces each wire to
# a pi model and gives the driver an effective capacitance, which the models
# give the pin. The session puts that driver on every input pin of the flat
# netlist and reads the capacitance from report_dcalc.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set output $::env(INPUT_PINS)
set tag [dict get {slow SS typical TT fast FF} $corner]
set driver BUFx4_ASAP7_75t_L
set work [file dirname $output]

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach id {1212 1111 1140} {
    suppress_msg $id
}
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# input bits of the block, from its netlist
set file [open $results/6_final.v]
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*input\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> range name]} {
        lappend declarations $range $name
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $file
set inputs {}
set buses {}
foreach {range name} $declarations {
    set bits {}
    if {$range eq ""} {
        lappend bits $name
    } else {
        regexp {\[([0-9]+):([0-9]+)\]} $range -> left right
        set step [expr {$left >= $right ? -1 : 1}]
        for {set bit $left} {$bit != $right + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
    }
    lappend buses $name $bits
    lappend inputs {*}$bits
}
if {[llength $inputs] == 0} {
    error "no inputs of module iotlb in $results/6_final.v"
}

# wrapper with one driver on each input pin
proc wire_name {bit} {
    return [regsub -all {[][]} $bit _]
}
set wrapper $work/input_pins_$corner.v
set file [open $wrapper w]
puts $file "module iotlb_input_pins ([join [lmap bit $inputs {wire_name $bit}] {, }]);"
foreach bit $inputs {
    set name [wire_name $bit]
    puts $file "  input $name;"
    puts $file "  wire block_$name;"
    puts $file "  $driver driver_$name (.A($name), .Y(block_$name));"
}
set connections {}
foreach {port bits} $buses {
    set wires [lmap bit $bits {string cat block_ [wire_name $bit]}]
    lappend connections "${port}(\{[join $wires {, }]\})"
}
puts $file "  iotlb block ("
puts $file "    .[join $connections ",\n    ."]"
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $results/6_final.v
read_verilog $wrapper
link_design iotlb_input_pins

# The wrapper leaves the block's outputs open, so the SPEF's nodes on them
# find no net (STA 1655).
suppress_msg 1655

# parasitics
# A net that crosses into the block gets its block-side RC only once the
# driver's side is in the parasitics as well: this SPEF joins each driver
# to its clock pin with 0 ohm and goes first.
set spef $work/input_pins_$corner.spef
set file [open $spef w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"iotlb_input_pins\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"input_pins.tcl\"\n*VERSION \"1\""
puts $file "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach bit $inputs {
    set name [wire_name $bit]
    puts $file "*D_NET block_$name 0\n*CONN\n*I driver_$name:Y O\n*I block:$bit I"
    puts $file "*CAP\n1 driver_$name:Y 0\n*RES\n1 driver_$name:Y block:$bit 0\n*END\n"
}
close $file
read_spef $spef
read_spef -path block $results/6_final.spef

# effective capacitance
set file [open $output.tmp w]
puts $file "# written by flow/input_pins.tcl, $corner corner"
foreach port $inputs {
    set name [wire_name $port]
    sta::redirect_string_begin
    report_dcalc -from [get_pins driver_$name/A] -to [get_pins driver_$name/Y] -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach {edge arc} {rise {A \^ -> Y \^} fall {A v -> Y v}} {
        set pattern "$arc\\s*\\nPi model C2=(\[0-9.\]+) Rpi=(\[0-9.\]+) C1=(\[0-9.\]+), Ceff=(\[0-9.\]+)"
        if {![regexp $pattern $text -> near resistance far effective]} {
            error "no pi model and effective capacitance of driver_$name $edge in report_dcalc:\n$text"
        }
        puts $file "effective $port $edge $driver $effective [format %.4f [expr {$near + $far}]] $resistance"
        lappend found "$edge $effective fF"
    }
    if {$port in {clk ring_clk}} {
        puts "input_pins: $port with $driver, [join $found {, }]"
    }
}
puts "input_pins: [llength $inputs] input pins"
close $file
file rename -force $output.tmp $output
