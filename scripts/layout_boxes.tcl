# Instance boxes by unit for the layout picture: one line per instance, "unit x0 y0 x1 y1" in um
# ECO_CELLS, if set, holds glob patterns of instance names (the ECO's cells),
# which go out as unit "eco" so that the picture marks them.
read_db $::env(ODB)
set eco_patterns [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : {}}]
set out [open $::env(BOXES) w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set eco 0
    foreach pattern $eco_patterns {
        if {[string match $pattern $name]} {
            set eco 1
        }
    }
    if {$eco} {
        set unit eco
    } elseif {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(u_[a-z_]+|bank_slice\[[0-9]\]|port_slice\[[0-9]\])} $name match]} {
        set unit [regsub {\[[0-9]\]} $match ""]
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
# supply straps on M7
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            puts $out [format "strap %.3f %.3f %.3f %.3f" \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
close $out
