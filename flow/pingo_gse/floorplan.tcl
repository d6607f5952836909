source flow/pingo_gse/top.tcl
source flow/pingo_gse/pins.tcl
source flow/scan/scan.tcl
set_thread_count [flow_threads]
set out build/pingo_gse

# libraries and netlist
top_read_libraries ss
flow_read_lefs
read_lef $slice_lef
read_verilog $out/synth.v
link_design pingo_gse

# scan flops
scan_replace

# outline
# Slices stand on multiples of the M7 strap pitch, one pitch of slice plus gap each, and the die is four such
# pitches wide. The spine between the rows and the north strip are the only places with rows.
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster pingo_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set row_height [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $kit_site] getHeight] / 1000.0}]
set slice_pitch [expr {ceil(($slice_width + $floorplan_slice_gap) / $grid_m7_pitch) * $grid_m7_pitch}]
if {$slice_pitch - $slice_width > 12.0} {
    error [format "floorplan: a slice %.2f um wide leaves a %.2f um channel" $slice_width \
        [expr {$slice_pitch - $slice_width}]]
}
set die_width [expr {4 * $slice_pitch}]
set spine_bottom [expr {ceil($slice_height / $row_height) * $row_height}]
set spine_top [expr {$spine_bottom + $floorplan_spine_height}]
set strip_bottom [expr {ceil(($spine_top + $slice_height) / $row_height) * $row_height}]
set die_height [expr {$strip_bottom + $floorplan_strip_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site $kit_site
source $kit_tracks_script

# slices
# u_slice_0 to 3 form the upper row, mirrored so that their pins face the spine, and u_slice_4 to 7 the lower row.
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pingo_slice"} {
        continue
    }
    if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
        error "floorplan: slice instance [$inst getName] has no place"
    }
    set x [expr {($index % 4) * $slice_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr slices
}
if {$slices != 8} {
    error "floorplan: $slices slices found, 8 expected"
}

# rows in the spine, and in the north strip only the four that take the port buffers
# Logic placed elsewhere in the strip sits 100 um from the spine across the upper slices, where the clock tree
# reached it up to 200 ps late, so the strip has no other rows.
set port_rows_bottom [expr {floor(($die_height - $floorplan_halo) / $row_height + 1e-6) * $row_height - 4 * $row_height}]
foreach row [$block getRows] {
    set y [expr {[lindex [$row getOrigin] 1] / 1000.0}]
    set in_spine [expr {$y >= $spine_bottom + $floorplan_halo && $y + $row_height <= $spine_top - $floorplan_halo}]
    set in_strip [expr {$y >= $port_rows_bottom - 1e-6 && $y + $row_height <= $die_height - $floorplan_halo + 1e-6}]
    if {!$in_spine && !$in_strip} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# north pins on M7 between the straps
set straps {}
for {set x 0} {$x < $die_width} {set x [expr {$x + $grid_m7_pitch}]} {
    foreach net {VDD VSS} {
        set centre [expr {$x + $grid_m7_offset($net)}]
        lappend straps [list [expr {$centre - $grid_m7_width / 2}] [expr {$centre + $grid_m7_width / 2}]]
    }
}
set tracks [free_tracks 0.016 0.064 1.0 [expr {$die_width - 1.0}] $straps 0.1]
set north_pins [spread_pins [north_pin_groups] $tracks $north_pin_step]
foreach pin $north_pins {
    lassign $pin name x
    place_pin -pin_name $name -layer M7 -location [list $x [expr {$die_height - 0.25}]] -pin_size {0.032 0.5} \
        -force_to_die_boundary
}

# west pins on M6 along the spine, south to north
set tracks [free_tracks 0.016 0.064 [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]
set groups [west_pin_groups]
foreach pin [spread_pins [dict create test [dict get $groups test] clocks [dict get $groups clocks] \
        apb [dict get $groups apb]] $tracks $west_pin_step] {
    lassign $pin name y
    place_pin -pin_name $name -layer M6 -location [list 0.25 $y] -pin_size {0.5 0.032} -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# north pin order for the kernel array
set csv [open $out/north_pins.csv w]
puts $csv "order,pin,direction,group,layer,x_um,y_um"
set order 0
foreach pin $north_pins {
    lassign $pin name x group
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    puts $csv [format "%d,%s,%s,%s,M7,%.3f,%.3f" [incr order] $name [string tolower [$bterm getIoType]] $group \
        $centre_x $die_height]
}
close $csv

source flow/pingo_gse/power.tcl

flow_save pingo_gse floorplan
write_def $out/floorplan.def
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um at a %.2f um pitch, spine %.2f to %.2f um" \
    $die_width $die_height $slice_width $slice_height $slice_pitch $spine_bottom $spine_top]
