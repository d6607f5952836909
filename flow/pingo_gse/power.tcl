# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps and the M8 and M9 mesh
# M7 keeps the pitch and offsets that the slices were built against. The mesh above it is sized for 3 W/mm2 over
# the slice rows.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach net {VDD VSS} {
    add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset $grid_m7_offset($net) \
        -nets $net
}
set mesh_spacing [expr {$power_mesh_pitch / 2 - $power_mesh_width}]
foreach layer {M8 M9} origin [lreverse $power_bump_origin] {
    set offset [expr {fmod($origin, $power_mesh_pitch)}]
    add_pdn_stripe -grid top -layer $layer -width $power_mesh_width -spacing $mesh_spacing -pitch $power_mesh_pitch \
        -offset $offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
# The rails reach the M7 straps through narrow M5 straps and M6 straps in the spine and the north strip, as the kit's
# own grid does, rather than by a stack at every crossing of a rail and an M7 strap. Those stacks, even at two cuts
# a level, held 41% of the violations after the second detailed-routing iteration of run pd-top-4 within 0.54 um of
# a strap's centre line. The M5 and M6 straps stop at the slices, which are macros.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 11.88 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 12.0 -offset 0.513
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# The default V8 array breaks the stream's wire check, so its cuts are set further apart.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices, fed from the M7 straps at their M6 supply pins
# The default V6 array stands 34 nm apart against a 45 nm spacing rule, so its cuts are set further apart.
define_pdn_grid -name slices -macro -cells pingo_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# bump model for IR analysis
# Each rail has a bump every 50 um in both directions, VSS staggered by half a pitch from VDD. Every M9 strap of the
# rail under a bump's 16 um pad is fed at four points along the pad, so the pad's width counts as it does in metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad [expr {$power_bump_pad / 2}]
set sources [open build/pingo_gse/power_sources.toml w]
puts $sources "\[power\]"
lassign $power_bump_origin first_x first_y
foreach net_name {VDD VSS} shift [list 0.0 [expr {$power_bump_pitch / 2}]] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    set bumps {}
    for {set y [expr {$first_y + $shift}]} {$y + $half_pad <= $die_height} {set y [expr {$y + $power_bump_pitch}]} {
        for {set x [expr {$first_x + $shift}]} {$x + $half_pad <= $die_width} {set x [expr {$x + $power_bump_pitch}]} {
            lappend bumps [format "%.3f, %.3f, %.1f, %.2f" $x $y $power_bump_pad $power_supply_volts]
            set fed 0
            foreach strap [lsort -real -unique $straps] {
                if {abs($strap - $x) > $half_pad} {
                    continue
                }
                foreach step {-6 -2 2 6} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
                }
                incr fed
            }
            if {!$fed} {
                error "power: the $net_name bump at $x $y has no M9 strap under it"
            }
        }
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    set locations [open build/pingo_gse/bumps_$net_name.loc w]
    puts $locations [join $bumps "\n"]
    close $locations
    puts "power: [llength $bumps] $net_name bumps, [llength $points] source points"
}
close $sources
