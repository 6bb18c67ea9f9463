# Liberty model of one corner against the flat final netlist at that corner
# Run one corner a session: sta -no_init -threads 4 -exit scripts/check_liberty.tcl
# OpenROAD will not link the wrapper without a technology LEF, so this runs in sta.

set lines {}
set problems {}

proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

proc problem {text} {
    global problems
    lappend problems $text
    say "FAIL: $text"
}

# The verdict goes last, to stdout and to the report.
proc finish {} {
    global lines problems corner
    if {[llength $problems] == 0} {
        say "check_liberty: PASS corner $corner"
    } else {
        say "check_liberty: FAIL corner $corner ([llength $problems] problems, first: [lindex $problems 0])"
    }
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        if {[catch {
            file mkdir [file dirname $::env(REPORT)]
            set file [open $::env(REPORT) w]
            puts $file [join $lines \n]
            close $file
        } message]} {
            puts "check_liberty: FAIL corner $corner (report not written: $message)"
            exit 1
        }
    }
    exit [expr {[llength $problems] == 0 ? 0 : 1}]
}

proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc output_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# SDC lines, which must not warn: a constraint that matches nothing is skipped
proc constrain {constraints} {
    foreach line $constraints {
        set text [output_of [list uplevel #0 $line]]
        if {[regexp -line {^.*(Warning|Error).*$} $text message]} {
            error "$line: $message"
        }
    }
}

# Worst figure of each port group, kept with the bit where it occurs
proc keep {name key value port worse} {
    upvar 1 $name figures
    if {![dict exists $figures $key]
        || ($worse eq "max" && $value > [lindex [dict get $figures $key] 0])
        || ($worse eq "min" && $value < [lindex [dict get $figures $key] 0])} {
        dict set figures $key [list $value $port]
    }
}

# Every data input is given a delay of 0 from one clock at a time, and every
# output an external delay of 0 to it, so the slack at each port is the
# block's own requirement against that clock. Paths between the clocks are
# cut, because the model's arcs name the capturing clock only.
proc measure {context} {
    global clock_names uncertainty reset_ports
    set constants {}
    foreach line $::clock_lines {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+(\[.*\])\s*$} $line -> target]} {
            foreach port [subst $target] {
                lappend constants [get_full_name $port]
            }
        }
    }
    say "$context context: held constant by case analysis, no paths: [lsort $constants]"
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_names && $name ni $constants} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        error "$context context has no data ports"
    }
    foreach launch $clock_names {
        foreach capture $clock_names {
            if {$launch ne $capture} {
                set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
    # The model times the release of each reset as an ordinary recovery
    # check with the clock latency, not as the SDC's max delay without it,
    # so only the SDC's hold false path on the resets is kept.
    if {[llength $reset_ports]} {
        set_false_path -hold -from [get_ports $reset_ports]
    }

    set figures [dict create]
    set previous ""
    foreach clock $clock_names {
        if {$previous ne ""} {
            unset_input_delay -clock [get_clocks $previous] $inputs
            unset_output_delay -clock [get_clocks $previous] $outputs
        }
        set_input_delay 0 -clock [get_clocks $clock] $inputs
        set_output_delay 0 -clock [get_clocks $clock] $outputs
        set previous $clock
        set period [get_property [get_clocks $clock] period]
        set setup_margin [dict get $uncertainty $clock setup]
        set hold_margin [dict get $uncertainty $clock hold]

        foreach port $inputs {
            set name [get_full_name $port]
            set group [regsub {\[[0-9]+\]$} $name {}]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {[number $late]} {
                keep figures [list $group setup $clock] [expr {$period - $setup_margin - $late}] $name max
            }
            if {[number $early]} {
                keep figures [list $group hold $clock] [expr {-$early - $hold_margin}] $name max
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            set group [regsub {\[[0-9]+\]$} $name {}]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {[number $late]} {
                keep figures [list $group output_max $clock] [expr {$period - $setup_margin - $late}] $name max
            }
            if {[number $early]} {
                keep figures [list $group output_min $clock] [expr {$early + $hold_margin}] $name min
            }
        }
    }

    # clock latency, the register arrivals as the model writer counts them
    foreach clock $clock_names {
        set text [output_of {report_clock_latency -include_internal_latency -clock [get_clocks $clock]}]
        set edge ""
        foreach row [split $text \n] {
            if {[regexp {^\s*(rise|fall) -> (rise|fall)} $row -> edge]} {
                continue
            }
            if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $row -> early late]} {
                dict set figures [list $clock latency_min $edge] [list $early $clock]
                dict set figures [list $clock latency_max $edge] [list $late $clock]
                set edge ""
            }
        }
        foreach edge {rise fall} {
            if {![dict exists $figures [list $clock latency_min $edge]]} {
                error "$context context: no $edge latency of $clock in report_clock_latency"
            }
        }
    }
    return $figures
}

if {[catch {
    set corner $::env(CORNER)
    set tags {slow SS typical TT fast FF}
    if {![dict exists $tags $corner]} {
        set given $corner
        set corner "unknown"
        error "CORNER must be slow, typical or fast, not '$given'"
    }
    set tag [dict get $tags $corner]
    set handoff $::env(HANDOFF)
    if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
        error "REPORT names no report file"
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        set spef $::env(SPEF)
    } else {
        set spef $handoff/iotlb.spef
    }
    set netlist $handoff/iotlb.v
    set model $handoff/iotlb_$corner.lib
    set lef $handoff/iotlb.lef
    set sdc $handoff/iotlb_func.sdc
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set kit {}
    foreach vt {LVT RVT SLVT} {
        lappend kit $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend kit $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend kit $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend kit $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend kit $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend kit $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_64x256.lib
    foreach file [concat [list $netlist $spef $model $lef $sdc] $kit] {
        if {![file readable $file]} {
            error "missing file $file"
        }
    }
    say "check_liberty: corner $corner, model $model, netlist $netlist, parasitics $spef"

    # constraints taken from the SDC
    # The SDC's port budgets count from internal register pins, so only the
    # clocks, mode, derates, driver and load are taken from its text.
    set file [open $sdc]
    set text [regsub -all {\\\n} [read $file] { }]
    close $file
    set clock_lines {}
    set derate_lines {}
    set port_lines {}
    set reset_ports {}
    foreach line [split $text \n] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        switch -- $command {
            create_clock - set_clock_uncertainty - set_case_analysis {
                lappend clock_lines $line
            }
            set_timing_derate {
                lappend derate_lines $line
            }
            set_driving_cell - set_load {
                lappend port_lines $line
            }
            set_false_path {
                if {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]\}]*)\}?\]\s*$} $line -> ports]} {
                    lappend reset_ports {*}$ports
                }
            }
        }
    }
    foreach {name list} [list create_clock $clock_lines set_driving_cell $port_lines set_timing_derate $derate_lines] {
        if {![regexp "(^|\\s)$name\\s" [join $list \n]]} {
            error "$sdc has no $name"
        }
    }
    if {![regexp {set_load\s} [join $port_lines \n]]} {
        error "$sdc has no set_load"
    }

    # outline against the model's area
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp -indices {MACRO\s+iotlb\s} $text macro]
        || ![regexp -start [lindex $macro 1] {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "no SIZE of MACRO iotlb in $lef"
    }
    set file [open $model]
    set text [read $file]
    close $file
    set areas [regexp -all -inline {\n\s*area\s*:\s*([-0-9.eE+]+)} $text]
    if {[llength $areas] != 2 || ![number [lindex $areas 1]]} {
        error "the model does not give exactly one area"
    }
    set area [lindex $areas 1]
    set outline [expr {$width * $height}]
    say [format "area: model %.3f um2, LEF outline %.3f x %.3f = %.3f um2" $area $width $height $outline]
    if {abs($area - $outline) > 0.01} {
        problem [format "model area %.3f differs from the outline %.3f by more than 0.01 um2" $area $outline]
    }

    # wrapper ports from the model
    set ports {}
    set bus ""
    foreach line [split $text \n] {
        if {[regexp {^\s*type\s*\(\s*"?([^")]+)"?\s*\)} $line -> type]} {
            set current_type $type
        } elseif {[regexp {^\s*bit_from\s*:\s*([0-9]+)} $line -> from]} {
            dict set types $current_type from $from
        } elseif {[regexp {^\s*bit_to\s*:\s*([0-9]+)} $line -> to]} {
            dict set types $current_type to $to
        } elseif {[regexp {^    bus\("([^"]+)"\)} $line -> bus]} {
            set pending $bus
        } elseif {[regexp {^      bus_type\s*:\s*"?([^";]+)"?;} $line -> type] && $bus ne ""} {
            dict set ports $bus type $type
        } elseif {[regexp {^    pin\("([^"\[]+)"\)} $line -> pin]} {
            set bus ""
            set pending $pin
            dict set ports $pin type ""
        } elseif {[regexp {^      direction\s*:\s*(input|output)} $line -> direction] && [info exists pending]} {
            dict set ports $pending direction $direction
            unset pending
        }
    }
    if {[dict size $ports] == 0} {
        error "no ports in $model"
    }
    set declarations {}
    set connections {}
    dict for {name port} $ports {
        if {![dict exists $port direction]} {
            error "no direction for port $name in $model"
        }
        set range ""
        if {[dict get $port type] ne ""} {
            set type [dict get $port type]
            set range "\[[dict get $types $type from]:[dict get $types $type to]\] "
        }
        lappend declarations "  [dict get $port direction] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper [file tempfile wrapper_name /tmp/check_liberty_wrapper.v]
    puts $wrapper "module iotlb_model_top ([join [dict keys $ports] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  iotlb block (\n[join $connections ,\n]\n  );"
    puts $wrapper "endmodule"
    close $wrapper

    # libraries
    # The kit's known warnings, as in the flow: timing groups that STA skips
    # and fast RVT XOR arcs without a slow twin. OpenROAD names the command
    # differently.
    foreach id {1212 1111 1140} {
        if {[info commands suppress_msg] ne ""} {
            suppress_msg $id
        } else {
            suppress_message STA $id
        }
    }
    foreach file $kit {
        read_liberty $file
    }
    read_liberty $model

    # model context
    # The model is read before the flat netlist: once the netlist's module
    # iotlb is known, the wrapper would link to it instead of the model.
    read_verilog $wrapper_name
    link_design iotlb_model_top
    file delete $wrapper_name
    constrain $clock_lines
    set clock_names {}
    foreach clock [all_clocks] {
        lappend clock_names [get_full_name $clock]
    }
    set uncertainty {}
    foreach clock $clock_names {
        dict set uncertainty $clock {setup 0 hold 0}
    }
    foreach line $clock_lines {
        if {[lindex $line 0] ne "set_clock_uncertainty"} {
            continue
        }
        if {![regexp {^\s*set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.]+)\s+(\[.*\])\s*$} $line -> side value target]} {
            error "unparsed uncertainty line: $line"
        }
        set sides [expr {[string trim $side] eq "" ? {setup hold} : [string range [string trim $side] 1 end]}]
        foreach clock [subst $target] {
            foreach one $sides {
                dict set uncertainty [get_full_name $clock] $one $value
            }
        }
    }
    set_propagated_clock [all_clocks]
    constrain $port_lines
    set model_figures [measure model]
    say "model context: [dict size $model_figures] figures"

    # flat context
    read_verilog $netlist
    link_design iotlb
    constrain [list [list read_spef $spef]]
    # The models carry no derate, since write_timing_model sets the SDC's
    # derates aside, so the flat netlist is timed without them as well. The
    # die's own derates act on the models' delay and latency arcs.
    constrain $clock_lines
    set_propagated_clock [all_clocks]
    constrain $port_lines
    set flat_figures [measure flat]
    say "flat context: [dict size $flat_figures] figures"

    # Unused SRAM read bits drive nets without loads, which have no
    # parasitics. Any other driver without them fails.
    set annotation [output_of {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found\s+([0-9]+)\s+unannotated drivers\.(.*?)Found\s+0\s+partially unannotated} $annotation -> missing section]} {
        error "unparsed or partial parasitic annotation:\n$annotation"
    }
    set floating 0
    foreach name [split [string trim $section] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $pin] == 1
            && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
            incr floating
        } else {
            problem "driver $name has loads but no parasitics in $spef"
        }
    }
    say "parasitics: $missing drivers unannotated, $floating of them without loads"
} message]} {
    if {![info exists corner]} {
        set corner unknown
    }
    problem $message
    finish
}

# comparison
# Without derates both contexts agree to 0.01 ps at sharp port edges,
# except the clock-to-output times, whose load tables leave out the port
# wire (2.5 ps on axi_wdata at the slow corner). At the die's BUFx4 edge
# the models' scalar checks, written at a sharp edge, are up to 9.5 ps off
# (axi_rdata at the slow corner), and the clock arcs 4.5 ps (ring_clk).
# A model of another corner is off by 50 ps or more.
set tolerances {setup 12.0 hold 12.0 output_max 6.0 latency_max 6.0 latency_min 6.0}
set kinds {setup hold output_max output_min latency_max latency_min}
say ""
say [format "%-24s %-11s %-9s %10s %10s %8s  %s" group figure clock model flat diff "worst bit (model / flat)"]
foreach key [lsort -unique [concat [dict keys $model_figures] [dict keys $flat_figures]]] {
    lassign $key group kind clock
    set in_model [dict exists $model_figures $key]
    set in_flat [dict exists $flat_figures $key]
    if {!$in_model || !$in_flat} {
        set where [expr {$in_model ? "the model only" : "the flat netlist only"}]
        problem "$group $kind against $clock is timed in $where"
        continue
    }
    lassign [dict get $model_figures $key] model_value model_port
    lassign [dict get $flat_figures $key] flat_value flat_port
    set difference [expr {$model_value - $flat_value}]
    say [format "%-24s %-11s %-9s %10.2f %10.2f %8.2f  %s / %s" $group $kind $clock $model_value $flat_value $difference $model_port $flat_port]
    if {![info exists worst($kind)] || abs($difference) > abs([lindex $worst($kind) 0])} {
        set worst($kind) [list $difference "$group $clock"]
    }
}

say ""
foreach kind $kinds {
    if {![info exists worst($kind)]} {
        problem "no $kind figure in either context"
        continue
    }
    lassign $worst($kind) difference where
    # Each output has one clock-to-output arc, built from the latest
    # arrival, so the models carry no earliest arrival. The difference is
    # reported for the die's hold budget and not judged.
    if {$kind eq "output_min"} {
        say [format "worst %-11s difference %8.2f ps at %s, not carried by the model, not judged" $kind $difference $where]
        continue
    }
    set tolerance [dict get $tolerances $kind]
    say [format "worst %-11s difference %8.2f ps at %s, tolerance %.1f ps" $kind $difference $where $tolerance]
    if {abs($difference) > $tolerance} {
        problem [format "%s differs by %.2f ps at %s" $kind $difference $where]
    }
}
finish
