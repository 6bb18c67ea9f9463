# Figures of a final database that an ECO is measured against
# usage: CHECK_DB=FILE openroad -exit -no_init scripts/freeze_figures.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set instances 0
set logic 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" && [$master getType] ne "CORE_WELLTAP"} {
        incr logic
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr flops
        }
    }
}

# clock tree: the cells on clock nets between the clock ports and the sinks
set tree_cells 0
set sinks 0
set seen [dict create]
set nets {}
foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $master_name])} {
            incr sinks
            continue
        }
        if {[regexp {^(BUF|INV|ICG|CKINV)} $master_name] && [[$iterm getMTerm] getName] in {A CLK}} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

set signal_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr signal_nets
    }
}

puts "freeze: database $::env(CHECK_DB)"
puts "freeze: instances $instances"
puts "freeze: logic_cells $logic"
puts "freeze: flops $flops"
puts "freeze: macros $macros"
puts "freeze: nets $signal_nets"
puts "freeze: clock_tree_cells $tree_cells"
puts "freeze: clock_sinks $sinks"
