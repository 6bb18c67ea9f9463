# Power grid: M1 and M2 rails, M5 and M6 mesh, M7 straps as the block's supply pins
set results $::env(RESULTS_DIR)
read_db $results/2_2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M7 straps are the supply pins, one VDD and VSS pair every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts must span the M7 strap and stand 45 nm apart, wider than the
# technology LEF's 34 nm, so each crossing gets bars at 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# The SRAMs' supply pins are M4 bars across their width, joined to the core
# grid's M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Each supply must reach every cell and SRAM pin from the M7 pins.
check_power_grid -net VDD
check_power_grid -net VSS

# feed points for the sign-off drop analysis
# The die's lowest straps above the block run east to west, one pair every
# 21.6 um with VDD and VSS 10.8 um apart, which is half a bump pitch of
# 43.2 um. Each of them feeds every M7 strap of its rail where it crosses it.
# A point on every 10.8 um of each strap would be a finer grid than a die
# gives, and would understate the drop.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 21.6]
set handle [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach {net_name offset} {VDD 5.4 VSS 16.2} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            for {set y [expr {[$core yMin] + [ord::microns_to_dbu $offset]}]} {$y < [$wire yMax]} {incr y $pitch} {
                lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    puts $handle "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn $net_name: [llength $points] feed points on M7, 21.6 um apart on each strap"
}
close $handle

write_db $results/2_3_pdn.odb
file copy -force $results/2_3_pdn.odb $results/2_floorplan.odb
