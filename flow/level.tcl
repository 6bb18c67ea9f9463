# Stage settings by level
# The base revision's values are the defaults. The derivative iotlb_compact
# names only the settings in which it differs, and *Specification*, section
# Derivative iotlb_compact, gives their reasons.
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "iotlb"}]

set level_defaults {
    fixed_port_cells 0
    place_density 0.60
    place_setup_cap 70
    cts_setup_cap 70
    cts_hold_cap 75
    cts_obstruction_aware 1
    route_setup_margin 10
    route_setup_cap 72
    route_hold_setup_margin 0
    route_hold_cap 76
}

set level_changes {
    iotlb_compact {
        fixed_port_cells 1
        place_density 0.77
        place_setup_cap 72
        cts_setup_cap 74
        cts_obstruction_aware 0
        route_setup_margin 30
        route_setup_cap 75
        route_hold_setup_margin 30
    }
}

proc setting {name} {
    global level level_defaults level_changes
    if {[dict exists $level_changes $level $name]} {
        return [dict get $level_changes $level $name]
    }
    if {![dict exists $level_defaults $name]} {
        error "no stage setting $name"
    }
    return [dict get $level_defaults $name]
}

# port cells
# The derivative's floorplan puts a cell at each port: port_cell_NAME for a
# signal, with brackets as underscores, and NAME_root_buffer for a clock.
proc port_cell {block name} {
    set inst [$block findInst [expr {$name in {clk ring_clk} ? "${name}_root_buffer" : "port_cell_[string map {[ _ ] {}} $name]"}]]
    return [expr {$inst eq "NULL" ? "" : $inst}]
}

# The net that the logic behind a port sees: the port cell's inner side
# where there is one, else the port's own net.
proc inner_net {block name} {
    set cell [port_cell $block $name]
    if {$cell eq ""} {
        return [[$block findBTerm $name] getNet]
    }
    set pin [expr {[[$block findBTerm $name] getIoType] eq "OUTPUT" ? "A" : "Y"}]
    return [[$cell findITerm $pin] getNet]
}
