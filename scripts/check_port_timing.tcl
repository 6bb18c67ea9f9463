# One session of the port timing check, run by scripts/check_port_timing.py

proc output_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$message\n$text"
    }
    return $text
}

# Reading steps must print no warning at all
proc silent {what script} {
    set text [output_of [list uplevel 1 $script]]
    if {[regexp -line {^.*(Warning|Error).*$} $text message]} {
        error "$what: $message"
    }
    return $text
}

proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Worst slack of the paths from or to one port. find_timing_paths returns
# one path for each path group, so the least of them is taken.
proc port_slack {side port delay} {
    set worst none
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[number $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

if {[catch {
    source $::env(PORT_TIMING_SETTINGS)
    set figures [open $figures_file.partial w]

    # libraries and netlist
    # The kit's known warnings, as in the flow: timing groups that STA skips
    # and fast RVT XOR arcs without a slow twin.
    foreach id {1212 1111 1140} {
        if {[info commands suppress_message] ne ""} {
            suppress_message STA $id
        } else {
            suppress_msg $id
        }
    }
    foreach file $libraries {
        silent "library $file" {read_liberty $file}
    }
    # The layout session reads the database as sign-off does, so the budget
    # helper leaves the SRAM clock pins out of the mean clock arrival.
    if {$database ne ""} {
        silent "database $database" {read_db $database}
    } else {
        silent "netlist $netlist" {read_verilog $netlist}
        silent "link of iotlb" {link_design iotlb}
    }

    # parasitics and constraints, all before the first delay calculation
    # OpenSTA reduces each net to its driver's pi model once. A set_load
    # given after that does not reduce the net again, so every load here is
    # in place before anything is timed: on the port node in the SPEF, or in
    # the SDC ahead of the budget helper, whose arrival search times the block.
    foreach file $spefs {
        silent "SPEF $file" {read_spef $file}
    }
    set ::clock_tree_built 1
    silent "SDC $sdc" {read_sdc $sdc}
    # The budget helper propagates the clocks only where the SDC calls it.
    set_propagated_clock [all_clocks]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $figures [list reference $clock $pin]
    }

    # Every driver with loads has parasitics. The nets between the added
    # port drivers and their ports are the only ones without.
    set annotation [output_of {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found\s+([0-9]+)\s+unannotated drivers\.(.*?)Found\s+([0-9]+)\s+partially unannotated drivers\.(.*)$} \
              $annotation -> missing section partial partial_section]} {
        error "unparsed parasitic annotation:\n$annotation"
    }
    if {$partial != 0} {
        error "$partial drivers partly annotated, first [lindex [string trim $partial_section] 0]"
    }
    set unannotated 0
    foreach name [split [string trim $section] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} {
                error "unannotated driver $name is neither a pin nor a port"
            }
            set net [get_nets -quiet $name]
            if {$drivers_added} {
                incr unannotated
                continue
            }
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr unannotated
            continue
        }
        error "driver $name has loads but no parasitics"
    }
    puts $figures "annotation $missing $unannotated"

    # Each listed output driver must see its wire with the load on the port
    # node: the near and far capacitance of its pi model add up to the net's
    # SPEF capacitance and the load.
    set checked 0
    set constant 0
    foreach {name expected} $load_checks {
        set net [get_nets -quiet $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "output $name has [llength $driver] drivers"
        }
        if {[sta::pin_sim_logic_value $driver] in {0 1}} {
            incr constant
            continue
        }
        set edges [get_timing_edges -to $driver]
        if {[llength $edges] == 0} {
            error "driver [get_full_name $driver] of $name has no timing arc"
        }
        set input [get_property [lindex $edges 0] from_pin]
        set text [output_of [list report_dcalc -from $input -to $driver -max -digits 4]]
        if {![regexp {Pi model C2=([0-9.]+) Rpi=([0-9.]+) C1=([0-9.]+)} $text -> near resistance far]} {
            error "no pi model for [get_full_name $driver], the driver of $name:\n$text"
        }
        set seen [expr {$near + $far}]
        if {abs($seen - $expected) > 0.02 * $expected + 0.01} {
            error "[get_full_name $driver] drives $name into $seen fF, not its wire and load of $expected fF"
        }
        incr checked
    }
    puts $figures "loads $checked $constant"

    # The driver cell on the input with the longest port wire, as the delay calculator sees it
    if {$drivers_added} {
        set text [output_of [list report_dcalc -from [get_pins $longest_driver/A] -to [get_pins $longest_driver/Y] -max -digits 3]]
        if {![regexp {A \^ -> Y \^\s*\nPi model C2=([0-9.]+) Rpi=([0-9.]+) C1=([0-9.]+), Ceff=([0-9.]+)} $text -> near resistance far effective]} {
            error "no pi model for $longest_driver in report_dcalc:\n$text"
        }
        puts $figures [list dcalc $longest_driver $near $resistance $far $effective]
    }

    # slack of every port
    # Outputs are endpoints, so one search finds each one's worst path.
    # An input's worst path needs a search of its own.
    set outputs {}
    foreach name $timed_ports {
        set port [get_ports $name]
        if {[get_property $port direction] eq "output"} {
            lappend outputs $port
            continue
        }
        puts $figures [list port $name input [port_slack -from $port max] [port_slack -from $port min]]
    }
    foreach delay {max min} {
        foreach path [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {[number $slack] && (![info exists worst($name,$delay)] || $slack < $worst($name,$delay))} {
                set worst($name,$delay) $slack
            }
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set figure {}
        foreach delay {max min} {
            lappend figure [expr {[info exists worst($name,$delay)] ? $worst($name,$delay) : "none"}]
        }
        puts $figures [list port $name output {*}$figure]
    }
    close $figures
    file rename -force $figures_file.partial $figures_file
} message]} {
    puts "check_port_timing: ERROR $message"
    exit 1
}
