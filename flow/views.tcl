# Hand-off views of the final layout: the timing figures of one mode and corner for its Liberty models, and the abstract LEF
# The name is not 'corner': the platform script loops over corners with it.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
set corners [list $view_corner]
source [file dirname [info script]]/platform.tcl
file mkdir $results/views
read_spef $results/6_final.spef

# model constraints
# The models carry the block's timing from its pins, with the mode's clocks,
# case analysis, derates and internal exceptions. Port budgets, driver, load
# and uncertainty belong to the die, so they are left out. The resets'
# assertion bound ignores clock latency, and the models time each reset
# against each clock as an ordinary check instead.
set file [open $::env(MODE_SDC)]
set text [regsub -all {\\\n} [read $file] { }]
close $file
# OpenSTA's case analysis of the clock gates' SE pin at 1 disables their
# clock arc (report_disabled_edges: "CLK GCLK constant SE=1"), which would
# leave every gated register unclocked. The shift models therefore leave the
# scan enable free, and carry the D paths beside the scan paths.
set kept {}
set dropped 0
set freed 0
foreach line [split $text \n] {
    if {$view_mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
        incr freed
        continue
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_clock_uncertainty|source)\s} $line]
        || [regexp {^\s*set\s+\S+\s+\[at_mean_arrival\s} $line]
        || [regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set kept_text [join $kept \n]
if {$view_mode eq "shift" && $freed != 1} {
    error "$::env(MODE_SDC) does not hold scan_en at 1 in the one line that this script frees"
}
foreach command {create_clock set_timing_derate set_case_analysis} {
    if {![regexp "(^|\n)\\s*$command\\s" $kept_text]} {
        error "$::env(MODE_SDC) has no $command left, so this script's filter is out of date"
    }
}
if {$dropped == 0 || [regexp {\$(core|ring)_clock} $kept_text]} {
    error "$::env(MODE_SDC) does not have the port budgets that this script takes out"
}
set model_sdc $results/views/iotlb_${view_mode}_${view_corner}_model.sdc
set file [open $model_sdc w]
puts $file "# written by flow/views.tcl from $::env(MODE_SDC), without port budgets, driver, load, uncertainty and the resets' bound"
puts $file $kept_text
close $file
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# ports
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sources [get_full_name [get_property $clock sources]]
    if {$sources ne $name} {
        error "clock $name comes from '$sources', and the model names each clock after its pin"
    }
    lappend clock_ports $name
}
set constants {}
foreach line $kept {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+(\[get_ports\s.*\])\s*$} $line -> target]} {
        foreach port [uplevel #0 [list subst $target]] {
            lappend constants [get_full_name $port]
        }
    }
}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $constants} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# grids
# Transitions run from the kit's strongest buffer (BUFx24, SLVT) to its
# weakest (BUFx2, RVT) at each pin, and loads from one BUFx2 input to twice
# the specified 10 fF. The session measures both driver ranges at the end,
# and the model writer fails if a grid does not cover them.
set clock_grid {4 8 16 32 64 128}
set data_grid {4 8 12 18 36 72}
set load_grid $::env(MODEL_LOADS)
if {[llength $load_grid] != [llength $data_grid] || [llength $clock_grid] != [llength $data_grid]} {
    error "the load grid '$load_grid' does not have the points of the transition grids"
}

proc figure {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return $value
}

# report text, with the command's error raised again after the redirection
proc output_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$command: $message"
    }
    return $text
}

proc path_slack {direction port delay} {
    set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return none
    }
    return [get_property [lindex $ends 0] slack]
}

proc check_vertex_slack {inputs outputs} {
    set worst 0
    foreach {direction ports} [list from $inputs to $outputs] {
        foreach port $ports {
            foreach {delay property} {max slack_max min slack_min} {
                set vertex [figure $port $property]
                set path [path_slack $direction $port $delay]
                if {$path ne "none" && abs($path) > 1e20} {
                    set path none
                }
                if {($vertex eq "none") != ($path eq "none")} {
                    error "[get_full_name $port] $property $vertex, worst path $path"
                }
                if {$vertex ne "none"} {
                    set worst [expr {max($worst, abs($vertex - $path))}]
                }
            }
        }
    }
    if {$worst > 0.01} {
        error "vertex and path slacks differ by up to $worst ps"
    }
    puts "views: vertex slacks equal the worst paths' within $worst ps"
}

proc difference {minuend value} {
    if {$value eq "none"} {
        return none
    }
    return [expr {$minuend - $value}]
}

# figures
# One clock at a time launches at the inputs and captures at the outputs,
# with a delay of 0 at the pin, so each slack is the block's own
# requirement against that clock. Paths between the clocks are cut, since
# each arc names one clock. The data inputs and the loads step together, as
# inputs reach registers and outputs leave them.
# With wires annotated, OpenSTA takes a set_load as the whole load and drops
# the port wire (axi_wdata[108] drives 6.2 fF of its own and came out 13 ps
# early at 10 fF), so each load is a SPEF of the output nets with the load
# on the port node, written by flow/port_loads.py and read over the first.
foreach launch $clock_ports {
    foreach capture $clock_ports {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
set previous ""
foreach clock $clock_ports {
    if {$previous ne ""} {
        unset_input_delay -clock [get_clocks $previous] $inputs
        unset_output_delay -clock [get_clocks $previous] $outputs
    }
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    set previous $clock
    set period [get_property [get_clocks $clock] period]

    set column 0
    foreach data_transition $data_grid load $load_grid {
        set loads $::env(PORT_LOADS)/port_load_$load.spef
        if {![file readable $loads]} {
            error "no load file $loads"
        }
        read_spef $loads
        set_input_transition $data_transition $inputs
        set row 0
        foreach clock_transition $clock_grid {
            set_input_transition $clock_transition [get_ports $clock_ports]
            foreach port $inputs {
                set name [get_full_name $port]
                foreach edge {rise fall} {
                    set check($name,$clock,setup,$edge,$row,$column) [difference $period [figure $port slack_max_$edge]]
                    set check($name,$clock,hold,$edge,$row,$column) [difference 0 [figure $port slack_min_$edge]]
                }
            }
            foreach port $outputs {
                set name [get_full_name $port]
                foreach edge {rise fall} {
                    set delay($name,$clock,late,$edge,$row,$column) [difference $period [figure $port slack_max_$edge]]
                    set delay($name,$clock,early,$edge,$row,$column) [figure $port slack_min_$edge]
                    set transition($name,$clock,late,$edge,$row,$column) [figure $port slew_max_$edge]
                    set transition($name,$clock,early,$edge,$row,$column) [figure $port slew_min_$edge]
                }
            }

            # Vertex slack stands for the worst path through a pin. Path
            # searches check that once, at the first point of the first clock.
            if {$clock eq [lindex $clock_ports 0] && $row == 0 && $column == 0} {
                check_vertex_slack $inputs $outputs
            }

            # clock latency
            # The earliest arrival at the registers is taken with the early
            # derate and the latest with the late one, as sign-off counts them.
            if {$column == 0} {
                set text [output_of [list report_clock_latency -include_internal_latency -clock [get_clocks $clock]]]
                set edge ""
                foreach line [split $text \n] {
                    if {[regexp {^\s*(rise|fall) -> (rise|fall)} $line -> edge]} {
                        continue
                    }
                    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
                        lappend latency($clock,min,$edge) $early
                        lappend latency($clock,max,$edge) $late
                        set edge ""
                    }
                }
                foreach edge {rise fall} {
                    if {![info exists latency($clock,min,$edge)] || [llength $latency($clock,min,$edge)] != $row + 1} {
                        error "no $edge latency of $clock at a clock transition of $clock_transition ps in report_clock_latency"
                    }
                }
            }
            incr row
        }
        puts "views: $view_mode $view_corner, $clock at a data transition of $data_transition ps and a load of $load fF measured"
        incr column
    }
}
set size [llength $clock_grid]

# pin loads
# An input's capacitance is its whole net, wire and gate pins, which the
# die's driver sees. An output's own load is inside its delay tables.
set block [ord::get_db_block]
proc net_capacitance {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name has no net"
    }
    set net [get_nets [[$bterm getNet] getName]]
    return [format %.4f [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
}

# driver ranges
# The driving cells stay on the ports once set, so they come last.
foreach cell {BUFx24_ASAP7_75t_SL BUFx2_ASAP7_75t_R} {
    set_driving_cell -lib_cell $cell -pin Y [concat $inputs [get_ports $clock_ports]]
    sta::find_timing
    foreach {kind ports} [list data $inputs clock [get_ports $clock_ports]] {
        set low 1e9
        set high 0
        foreach port $ports {
            foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                set value [figure $port $property]
                if {$value eq "none"} {
                    error "no transition at [get_full_name $port] with $cell"
                }
                set low [expr {min($low, $value)}]
                set high [expr {max($high, $value)}]
            }
        }
        lappend drivers [list $kind $cell $low $high]
    }
}
set buffer_input [get_property [lindex [get_lib_pins */BUFx2_ASAP7_75t_R/A] 0] capacitance]

# figures file
set revision $::env(REVISION)
set layout [lindex [exec sha256sum $results/6_final.def] 0]
set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set figures $results/views/iotlb_${view_mode}_${view_corner}.figures
set file [open $figures.tmp w]
puts $file "# written by flow/views.tcl"
puts $file "model revision $revision"
puts $file "model mode $view_mode"
puts $file "model corner $view_corner"
puts $file "model layout $layout"
puts $file "model area $outline"
puts $file "grid clock_transition $clock_grid"
puts $file "grid data_transition $data_grid"
puts $file "grid load $load_grid"
foreach driver $drivers {
    lassign $driver kind cell low high
    puts $file "driver $kind $cell $cell $low $high"
}
puts $file "driver load BUFx2_ASAP7_75t_R/A BUFx2_ASAP7_75t_R $buffer_input $buffer_input"
foreach name $clock_ports {
    puts $file "pin $name clock [net_capacitance $block $name]"
}
foreach port $inputs {
    set name [get_full_name $port]
    puts $file "pin $name input [net_capacitance $block $name]"
}
foreach name $constants {
    puts $file "pin $name input [net_capacitance $block $name]"
}
foreach port $outputs {
    puts $file "pin [get_full_name $port] output 0"
}
foreach key [lsort [array names latency]] {
    puts $file "latency [join [split $key ,]] $latency($key)"
}
foreach kind {check delay transition} {
    set keys {}
    foreach key [array names $kind] {
        lappend keys [join [lrange [split $key ,] 0 3] ,]
    }
    foreach key [lsort -unique $keys] {
        set numbers {}
        for {set row 0} {$row < $size} {incr row} {
            for {set column 0} {$column < $size} {incr column} {
                lappend numbers [set ${kind}($key,$row,$column)]
            }
        }
        if {[lsearch -exact -not $numbers none] < 0} {
            continue
        }
        puts $file "$kind [join [split $key ,]] $numbers"
    }
}
puts $file "end"
close $file
file rename -force $figures.tmp $figures

# abstract, with the functional slow corner
if {$view_mode eq "func" && $view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/iotlb.lef.tmp
    set file [open $results/views/iotlb.lef.tmp]
    set text [read $file]
    close $file
    set file [open $results/views/iotlb.lef w]
    puts $file "# Abstract of iotlb, written by flow/views.tcl from the final layout of the $revision revision (6_final.def SHA-256 $layout)"
    puts -nonewline $file $text
    close $file
    file delete $results/views/iotlb.lef.tmp
}
