# Clock trees, SRAM clock pins on the register tree, then setup and hold repair
read_db $::env(RESULTS_DIR)/3_place.odb
set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/level.tcl
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

proc report_stage {stage} {
    set time [clock format [clock seconds] -format %T]
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells" \
        $time $stage $setup $total $hold [llength [get_cells *]]]
}

# buffers on the clock ports
# Placement repair treats the port nets as long wires and buffers them. The
# tree builder starts from the port, or from the root buffer at the pin
# where the floorplan placed one, so those buffers go.
set port_buffers {}
foreach port {clk ring_clk} {
    foreach iterm [[inner_net $block $port] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}
puts "clock ports: [llength $port_buffers] buffers removed"

# SRAM clock pins off the tree
# The tree builder would give the 18 SRAMs a macro tree of their own, clocked
# well apart from the registers. They are taken off here and hung on the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    }
}

# clock gate clones
# Synthesis gives one gate to each enable, and some gates reach registers
# 200 um apart. Each gate is cloned for every group of its registers that
# lies within 20 um and counts at most 16, and each clone is placed at its
# group's centre. The gates then sit at the leaves of the register tree and
# drive their registers directly. A gate's size follows its load: the
# registers' clock pins and the wire that spans them. In runs/r06 an ICGx1
# sized for 3 registers 19 by 13 um apart gave them 62 ps of clock slew at
# the typical corner, over the 60 ps limit, and ICGx3s on 16 registers over
# 30 um of half-perimeter gave 58 ps. A micron of half-perimeter counts as
# 0.4 of a register's clock pin; the bounds below keep every leaf near 50 ps
# at the typical corner on the global route's wires.
proc load_of {sinks} {
    set xs [lmap sink $sinks { lindex [$sink getAvgXY] 1 }]
    set ys [lmap sink $sinks { lindex [$sink getAvgXY] 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[llength $sinks] + 0.4 * [ord::dbu_to_microns $span]}]
}

proc sized {kind sinks} {
    set load [load_of $sinks]
    if {$kind eq "gate"} {
        set strength 5
        foreach {bound size} {10 1 16 2 20 3 26 4} {
            if {$load <= $bound} {
                set strength $size
                break
            }
        }
        return [[ord::get_db] findMaster ICGx${strength}_ASAP7_75t_SL]
    }
    set strength [expr {$load <= 16 ? 2 : ($load <= 24 ? 3 : 4)}]
    return [[ord::get_db] findMaster BUFx${strength}_ASAP7_75t_SL]
}

proc split_group {sinks} {
    set xs [lmap sink $sinks { lindex [$sink getAvgXY] 1 }]
    set ys [lmap sink $sinks { lindex [$sink getAvgXY] 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set reach [ord::microns_to_dbu 20.0]
    if {[llength $sinks] <= 16 && $width <= $reach && $height <= $reach} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -command [list compare_axis $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc compare_axis {axis first second} {
    return [expr {[lindex [$first getAvgXY] $axis] - [lindex [$second getAvgXY] $axis]}]
}

proc centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set clone_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] == 0} {
        continue
    }
    set groups [split_group $sinks]
    $gate swapMaster [sized gate [lindex $groups 0]]
    $gate setLocation {*}[centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_clone_$index
        set clone [odb::dbInst_create $block [sized gate $group] $name]
        set clone_net [odb::dbNet_create $block ${name}_gclk]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach sink $group {
            $sink disconnect
            $sink connect $clone_net
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
}
puts "clock gates: [llength $gates] gates, $clone_count clones"

# leaf drivers of the free registers
# The registers that no gate drives get a buffer for each group of the same
# size, at its centre. Every register then hangs one stage below a tree
# leaf, and a buffer that is about as slow as a gate keeps the gated and
# free registers together.
set clock_net [inner_net $block clk]
set free_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_sinks $iterm
    }
}
set leaf_count 0
foreach group [split_group $free_sinks] {
    set name clock_leaf_$leaf_count
    set leaf [odb::dbInst_create $block [sized buffer $group] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
        $sink disconnect
        $sink connect $leaf_net
    }
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
    incr leaf_count
}
puts "clock leaves: [llength $free_sinks] free registers under $leaf_count buffers"

# clock of each gate and leaf buffer, for the check after the tree
set sink_clock {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict set sink_clock [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    } elseif {[string match clock_leaf_* [$inst getName]]} {
        dict set sink_clock [$inst getName] [[[$inst findITerm A] getNet] getName]
    }
}

# scan chains through one leaf after another
source [file dirname [info script]]/restitch.tcl

# trees
# Buffers on M5 and above. The tree's buffers, gates and leaf buffers are
# SLVT: in LVT the tree missed 350 ps of insertion and 80 ps of spread at the
# slow corner (381.9 and 93.9 ps), in SLVT it came to 332.6 and 77.7 ps.
# Only the two port nets get trees: the gates and leaf buffers drive their
# registers, and the tree above them sees about 1,500 sinks.
# Without -no_insertion_delay the builder puts the gates on a tree of their
# own, clustered as it would cluster SRAMs (four over 94 um), which reached
# them 200 ps apart from the registers. One tree serves both here.
# The derivative's macros cover about 30% of its core, and its H-tree's root
# and level 1 branch points fall on bank data macros. The builder's own
# legalizer moved each to a macro corner and shifted the levels below with
# it, onto the bitmap halves' south edges in the north band, where leaves
# then hung up to 95 um from their level 4 buffers and the north-west corner
# came about 70 ps later than the bank row (runs/r20, attempt 4). The
# derivative keeps the branch points where the tree puts them, and detailed
# placement below takes a buffer that lands on a macro to the nearest row.
set tree_options {}
if {![setting cts_obstruction_aware]} {
    lappend tree_options -no_obstruction_aware
}
clock_tree_synthesis {*}$tree_options \
    -clk_nets [list [[inner_net $block clk] getName] [[inner_net $block ring_clk] getName]] \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 35 \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts

# SRAM clock pins on the register tree
# Each SRAM is clocked one stage ahead of the registers around it. Its
# output then starts earlier, which its 218 ps clock-to-output needs more
# than its inputs need the margin. nearest_leaf joins a pin to the output
# net of the tree leaf nearest to it, beside the gates and leaf buffers.
proc nearest_leaf {block clock pin} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_$clock [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $clock after the tree"
    }
    set net [[$best findITerm Y] getNet]
    $pin connect $net
    puts [format "%s/%s on %s, %.1f um from its leaf" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$net getName] [ord::dbu_to_microns $best_distance]]
}
# An SRAM pin on a leaf net is one more load at the end of a wire of up to
# 23 um, and two such pins saw 80 and 83 ps of clock slew at the typical
# corner, against sign-off's 60. Each SRAM therefore gets a buffer of its
# own beside its clock pin, fed from the net above its nearest leaf: it is
# then clocked one stage ahead of the registers, as planned, by a driver
# that serves it alone.
proc sram_driver {block pin index} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    set clock [[inner_net $block clk] getName]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_$clock [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of clk after the tree"
    }
    set parent [[$best findITerm A] getNet]
    set name clock_sram_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # The pins are on one vertical edge of each macro, west or east as it
    # is mirrored: the buffer goes 2 um outside that edge, and detailed
    # placement takes it to the nearest free site.
    set box [[$pin getInst] getBBox]
    set gap [ord::microns_to_dbu 2.0]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [[[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s under %s on %s, above %s at %.1f um" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        $name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
set index 0
foreach {pin old_net} $sram_pins {
    sram_driver $block $pin $index
    incr index
}

# sinks that the builder left off
# In one run the tree builder left a gate clone with no clock net, and its
# registers unclocked. Any such gate or leaf buffer joins the nearest leaf
# of its own clock.
set orphans 0
dict for {name clock} $sink_clock {
    set inst [$block findInst $name]
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$pin getNet] eq "NULL"} {
        nearest_leaf $block $clock $pin
        incr orphans
    }
}
puts "clock sinks left off by the tree builder: $orphans"

write_db $results/4_1_tree.odb

# propagated clocks and budgets
# Port budgets are set again from the built tree's mean arrival. The SDC
# picks the register that they count from on the wires it sees, so the
# tree's wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)
# Scan enable and test mode switch in scan test, so the flow leaves them free
# and repairs the nets that sign-off's modes hold by case analysis. Their
# paths are left out of the flow's timing: both sign-off modes hold them
# constant, and the scan enable settles over a 10 ns shift cycle. Timed at
# 1 GHz, setup repair took buffers off the designed scan enable tree until
# one BUFx16f drove 45 enable pins at 520 ps of slew (the first global route
# of the reordered chains), and its budgets of both clocks timed a static
# pin from one clock into the other. The test mode's reset bypass would put
# the reset pins' 1 ns bound on the whole reset tree. The nets are still
# repaired for slew and load.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en rst_n ring_rst_n test_mode}]
estimate_parasitics -placement
report_stage "clock tree"
report_clock_skew
report_clock_latency

# electrical, setup, then hold
# The gate clones multiply the loads of the enable nets, which need buffers
# before timing repair can judge them. The SRAMs need about 50 ps of hold on
# every input at every corner.
repair_design
report_stage "electrical repair"
repair_timing -setup -repair_tns 100 -max_utilization [setting cts_setup_cap]
report_stage "setup repair"
# The kit's delay cells (HB*) fix a hold miss with one cell where two or
# three small buffers would be needed; the platform's *xp* pattern bars them.
# The margin is small here because global route repairs hold again on
# better parasitics.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -max_utilization [setting cts_hold_cap]
report_stage "hold repair"

# No optimize_mirroring: it takes nets of equal length in the order of their
# addresses in memory, so two runs can mirror different cells of a tied pair.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "detailed placement"

write_db $results/4_cts.odb
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
