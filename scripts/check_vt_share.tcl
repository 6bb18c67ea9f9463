# Threshold voltage mix of the final block, SLVT at most 32% of the standard cells
source [file dirname [info script]]/../flow/level.tcl
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$level"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/6_final.odb"}]
read_db $database

# count by flavor
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) carry
# no logic and are left out, and so are the SRAMs.
array set flavors {L 0 R 0 SL 0}
set excluded 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr excluded
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        incr flavors($flavor)
    } else {
        lappend unknown [$master getName]
    }
}
set cells [expr {$flavors(L) + $flavors(R) + $flavors(SL)}]
set share [expr {$cells ? 100.0 * $flavors(SL) / $cells : 100.0}]
puts [format "%d standard cells: %d LVT, %d RVT, %d SLVT (%.1f%%); %d fill, decap and tap cells left out" \
    $cells $flavors(L) $flavors(R) $flavors(SL) $share $excluded]

set failed 0
if {[llength $unknown]} {
    puts "MISS [llength $unknown] standard cells of no known flavor: [lrange [lsort -unique $unknown] 0 9]"
    set failed 1
}
if {$cells == 0 || $share > 32.0} {
    puts [format "MISS SLVT share %.1f%% over 32%%" $share]
    set failed 1
}
if {$failed} {
    puts "check_vt_share: FAIL"
    exit 1
}
puts "check_vt_share: PASS"
