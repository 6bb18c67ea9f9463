# Insertion delay and skew of the core clock tree at every corner, from the timer's own arrivals
# The level's build folder is the default, and the SPEF is the one written
# beside the database that is checked.
source [file dirname [info script]]/../flow/level.tcl
foreach {name value} [list RESULTS_DIR build/$level THREADS 4 FLOW_HOME /opt/orfs/flow] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
if {![info exists ::env(REPORTS_DIR)]} {
    set ::env(REPORTS_DIR) $::env(RESULTS_DIR)/reports
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/iotlb_func.sdc"}]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

# Late arrival in ps of the clock's rising edge as a rise at the pin, for each corner
proc latency {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} {
            continue
        }
        set time [expr {1e12 * [$path arrival]}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# design, corners and parasitics
read_db $database
source [file dirname [info script]]/../flow/platform.tcl

# The kit has one extraction rule set, so one SPEF serves every corner. A
# database other than the final one may go without, and its wires are then
# estimated from placement, which is said in the output.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $database].spef"}]
if {[file exists $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "from SPEF, $spef"
} elseif {[info exists ::env(CHECK_DB)] && ![info exists ::env(CHECK_SPEF)]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
} else {
    puts "MISS no SPEF at $spef"
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "parasitics: $parasitics"

# constraints with the tree in place
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The timer searches arrivals on demand, and the slack report starts the search.
report_worst_slack -max -digits 1
set edge [expr {1e12 * [[sta::find_clock clk] time rise]}]

# sinks
# Clock gates are nodes of the tree, not sinks, and all_registers leaves them out.
set register_pins {}
set ram_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match fakeram7_* [get_name [[$pin instance] cell]]]} {
        lappend ram_pins $pin
    } else {
        lappend register_pins $pin
    }
}
if {[llength $ram_pins] != 18} {
    miss "[llength $ram_pins] SRAM clock pins found, 18 expected"
}

# latencies by corner
set register_latency {}
set ram_latency {}
set other_domain 0
set untimed 0
foreach pin $register_pins {
    set found [latency $pin clk]
    if {[dict size $found] == [llength $corners]} {
        dict set register_latency [get_full_name $pin] $found
    } elseif {[dict size $found] == 0 && [dict size [latency $pin ring_clk]] == [llength $corners]} {
        incr other_domain
    } elseif {[incr untimed] <= 10} {
        miss "register clock pin [get_full_name $pin] has no clk arrival at some corner"
    }
}
if {$untimed > 10} {
    miss "[expr {$untimed - 10}] more register clock pins have no arrival"
}
foreach pin $ram_pins {
    set found [latency $pin clk]
    if {[dict size $found] == [llength $corners]} {
        dict set ram_latency [get_full_name $pin] $found
    } else {
        miss "SRAM clock pin [get_full_name $pin] has no clk arrival at some corner"
    }
}
if {[dict size $register_latency] == 0 || [dict size $ram_latency] == 0} {
    miss "no timed register or SRAM sink of clk"
}
puts "sinks of clk: [dict size $register_latency] registers, [dict size $ram_latency] SRAM pins;\
    $other_domain registers on ring_clk"

# figures by corner
# The SRAM lead is the register mean less the SRAM latency, positive when the
# SRAM is clocked ahead. The plan keeps it inside the skew limit, so the
# spread over every sink is held to 80 ps as well.
set rows {}
foreach corner $corners {
    set registers [lmap {pin times} $register_latency {expr {[dict get $times $corner] - $edge}}]
    set srams [lmap {pin times} $ram_latency {expr {[dict get $times $corner] - $edge}}]
    if {![llength $registers] || ![llength $srams]} {
        break
    }
    set register_min [tcl::mathfunc::min {*}$registers]
    set register_max [tcl::mathfunc::max {*}$registers]
    set register_mean [expr {[tcl::mathop::+ 0 {*}$registers] / [llength $registers]}]
    set sram_min [tcl::mathfunc::min {*}$srams]
    set sram_max [tcl::mathfunc::max {*}$srams]
    set insertion [expr {max($register_max, $sram_max)}]
    set skew [expr {$register_max - $register_min}]
    set spread [expr {$insertion - min($register_min, $sram_min)}]
    set lead_min [expr {$register_mean - $sram_max}]
    set lead_max [expr {$register_mean - $sram_min}]
    lappend rows [list $corner $register_min $register_max $register_mean $skew $sram_min $sram_max \
        $lead_min $lead_max $insertion $spread]
    puts [format "%s: insertion %.1f ps, register skew %.1f ps (%.1f to %.1f, mean %.1f),\
        SRAM lead %.1f to %.1f ps, skew over all sinks %.1f ps" \
        $corner $insertion $skew $register_min $register_max $register_mean $lead_min $lead_max $spread]

    if {$corner ne "slow"} {
        continue
    }
    if {$insertion > 350} {
        miss [format "slow insertion %.1f ps over 350 ps" $insertion]
    }
    if {$skew > 80} {
        miss [format "slow register skew %.1f ps over 80 ps" $skew]
    }
    if {$spread > 80} {
        miss [format "slow skew over registers and SRAM pins %.1f ps over 80 ps" $spread]
    }
}
if {"slow" ni $corners} {
    miss "no slow corner"
}

# table
file mkdir $::env(REPORTS_DIR)
set handle [open $::env(REPORTS_DIR)/clock_tree.txt w]
puts $handle "Clock tree of clk in $database"
puts $handle "Parasitics $parasitics. Late arrivals in ps with the constraints' derates."
puts $handle "They include the port's driving cell, whose delay lands on the root wire."
puts $handle ""
puts $handle [format "%-8s %9s %9s %9s %7s %9s %9s %9s %9s %10s %8s" corner \
    reg_min reg_max reg_mean skew sram_min sram_max lead_min lead_max insertion spread]
foreach row $rows {
    puts $handle [format "%-8s %9.1f %9.1f %9.1f %7.1f %9.1f %9.1f %9.1f %9.1f %10.1f %8.1f" {*}$row]
}
puts $handle ""
puts $handle [format "%-56s %s" "SRAM clock pin" [join [lmap corner $corners {format %8s $corner}] " "]]
dict for {pin times} $ram_latency {
    puts $handle [format "%-56s %s" $pin [join [lmap corner $corners {
        format %8.1f [expr {[dict get $times $corner] - $edge}]}] " "]]
}
close $handle

if {[llength $misses]} {
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "check_clock_tree: PASS"
