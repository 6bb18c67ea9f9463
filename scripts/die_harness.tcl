# One context of the die harness check (models or flat netlist), run by scripts/die_harness.py

proc output_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$message\n$text"
    }
    return $text
}

# Steps that must print no warning at all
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


if {[catch {
    source $::env(HARNESS_SETTINGS)
    set figures [open $figures_file.partial w]

    # libraries
    # The kit's known warnings, as in the flow: timing groups that STA skips
    # and fast RVT XOR arcs without a slow twin.
    foreach id {1212 1111 1140} {
        suppress_msg $id
    }
    foreach file $kit {
        silent "kit library $file" {read_liberty $file}
    }
    if {$context eq "flat"} {
        foreach file $srams {
            silent "SRAM library $file" {read_liberty $file}
        }
        silent "netlist $netlist" {read_verilog $netlist}
    } else {
        silent "late model $late" {read_liberty -max $late}
        silent "early model $early" {read_liberty -min $early}
    }

    # harness
    silent "harness $harness" {read_verilog $harness}
    silent "link of iotlb_die" {link_design iotlb_die}
    set block [get_cells -quiet block]
    if {$block eq "" || [get_property $block ref_name] ne "iotlb"} {
        error "no instance block of iotlb in the harness"
    }

    # parasitics
    # The die SPEF goes first. It joins the die pins to the block's port
    # pins with 0 ohm and puts the die load on each register D pin. The
    # block's SPEF read below the instance then adds the block side to the
    # same nets. Read the other way round, or without the die SPEF, the
    # crossing nets are left partly annotated and OpenSTA drops their RC
    # and the die load.
    silent "die SPEF $die_spef" {read_spef $die_spef}
    if {$context eq "flat"} {
        silent "block SPEF $spef" {read_spef -path block $spef}
    }

    # die constraints
    silent "die SDC $die_sdc" {source $die_sdc}
    # The models carry the block's own variation, so the die's derates
    # must not act on them again. An instance derate wins over the global one.
    if {$context eq "model"} {
        silent "model derate" {
            set_timing_derate -cell_delay -early 1.0 [get_cells block]
            set_timing_derate -cell_delay -late 1.0 [get_cells block]
        }
    }
    foreach clock [all_clocks] {
        puts $figures "period [get_full_name $clock] [get_property $clock period]"
    }

    # Nets without loads, such as the die sink registers' QN and unused SRAM
    # read bits, have no parasitics. Any other driver without them fails.
    set annotation [silent "parasitic annotation" {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found\s+([0-9]+)\s+unannotated drivers\.(.*?)Found\s+([0-9]+)\s+partially unannotated drivers\.(.*)$} \
              $annotation -> missing section partial partial_section]} {
        error "unparsed parasitic annotation:\n$annotation"
    }
    if {$partial != 0} {
        error "$partial drivers partly annotated, first [lindex [string trim $partial_section] 0]"
    }
    set floating 0
    foreach name [split [string trim $section] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        # An unconnected pin gives the net NULL.
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $pin] == 1
            && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
            incr floating
        } else {
            error "driver $name has loads but no parasitics"
        }
    }
    puts $figures "annotation $missing $floating"

    # slack at each port's die pin
    # A bit counts as timed where its vertex has a slack. The figures come
    # from one path search for each group and delay, through all of its die
    # pins: in the flat context the slack that OpenSTA keeps on a vertex can
    # lie above its worst path (931.5 ps on driver_axi_bvalid/Y against
    # 896.9 ps at the slow corner).
    set members {}
    foreach port $ports {
        lassign $port bit group direction clock pin_name
        set pin [get_pins $pin_name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        foreach name {setup hold} {
            if {![number [set $name]]} {
                set $name none
            }
        }
        puts $figures [list bit $bit $setup $hold [sta::pin_sim_logic_value $pin]]
        dict lappend members [list $group $direction] $pin
        set instance [lindex [split $pin_name /] 0]
        set bit_of([regsub {^driver_} $instance source_]) $bit
        set bit_of($instance) $bit
    }
    dict for {key pins} $members {
        lassign $key group direction
        set side [expr {$direction eq "input" ? "-through" : "-to"}]
        set line [list group $group]
        foreach delay {max min} {
            set worst none
            set where none
            foreach end [find_timing_paths $side $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {![number $slack] || ($worst ne "none" && $slack >= $worst)} {
                    continue
                }
                set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
                set instance [lindex [split [get_full_name [get_property $end $point]] /] 0]
                if {![info exists bit_of($instance)]} {
                    error "the worst $delay path of $group has its $point at $instance, outside the group"
                }
                set worst $slack
                set where $bit_of($instance)
            }
            lappend line $worst $where
        }
        puts $figures $line
    }

    # clock latency of the block's registers
    # With the die registers' clock pins held constant, only the block's
    # registers and SRAMs stay as clock sinks. The slack figures are taken.
    set_case_analysis 0 [get_pins {source_*/CLK sink_*/CLK}]
    foreach clock {clk ring_clk} {
        set text [output_of {report_clock_latency -include_internal_latency -digits 3 -clocks [get_clocks $clock]}]
        set edge ""
        set rows 0
        foreach row [split $text \n] {
            if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $row -> from to]} {
                set edge [expr {$from eq $to ? $from : "${from}_$to"}]
            } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $row -> early late]} {
                puts $figures [list latency $clock $edge $early $late]
                set edge ""
                incr rows
            }
        }
        if {$rows == 0} {
            error "no latency of $clock in report_clock_latency:\n$text"
        }
    }

    puts $figures "end"
    close $figures
    file rename -force $figures_file.partial $figures_file
} message]} {
    if {![info exists context]} {
        set context settings
    }
    puts "die_harness $context: ERROR [string trim $message]"
    exit 1
}
puts "die_harness $context: done"
