add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over cells and macros, M6 straps as the supply pins
# The slice gets 0.5% of static drop and is fed only where the top's M7 straps cross its M6 straps. The M5 pairs
# stand 2.7 um apart, since the rail segments and via stacks between them carried most of the drop in the logic.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The shared offsets are the centres of each supply's strap pair from the die edge, and pdngen counts from the core
# edge to the first strap.
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
if {abs($grid_m6_offset(VSS) - $grid_m6_offset(VDD) - 2 * $grid_m6_pair) > 1e-6} {
    error "power: the M6 pairs of VDD and VSS must stand two strap pitches apart"
}
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing [expr {$grid_m6_pair - $grid_m6_width}] \
    -pitch $grid_m6_pitch -offset [expr {$grid_m6_offset(VDD) - $grid_m6_pair / 2 - $core_bottom}] \
    -nets {VDD VDD VSS VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes on M4, reached from dense M5 straps
# A two-port macro draws 5.7 mA from under 9 um of width, so it gets M5 pairs every 1.08 um of its own.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} \
    -halo [list $floorplan_halo_um $floorplan_halo_um $floorplan_halo_um $floorplan_halo_um]
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# IR feed points where the top's M7 straps cross the M6 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set sources [open build/pingo_slice/power_sources.toml w]
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            for {set x $grid_m7_offset($net_name)} {$x < $die_width} {set x [expr {$x + $grid_m7_pitch}]} {
                if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax]} {
                    lappend points [format {["M6", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "power: no crossing of the M7 straps with $net_name"
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
