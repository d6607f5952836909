set design_top pingo_gse
set design_rtl [concat rtl/pingo_gse.v [lsort [glob -nocomplain rtl/gse_*.v]] rtl/pingo_slice.v \
    [glob -nocomplain rtl/clock_gate.v rtl/sync_2ff.v rtl/reset_sync.v]]
set synth_blackboxes {pingo_slice}

# synthesis
set synth_abc_delay_ps 800

# slice views
# The slice's own abstract wins once it exists. Until then the floorplan writes a stand-in from the outline that the
# slice floorplan reports, or from the planned outline before that.
set slice_size {136.08 90.18}
if {[file exists build/pingo_slice/reports/floorplan.txt]} {
    set channel [open build/pingo_slice/reports/floorplan.txt]
    regexp -line {^die_um\s+(\S+)\s+(\S+)} [read $channel] -> width height
    close $channel
    set slice_size [list $width $height]
}
set slice_lef build/pingo_slice/abstract/pingo_slice.lef
set slice_libs(ss) build/pingo_slice/abstract/pingo_slice_ss.lib
set slice_libs(ff) build/pingo_slice/abstract/pingo_slice_ff.lib
if {![file exists $slice_lef]} {
    set slice_lef build/pingo_gse/standin/pingo_slice.lef
    set slice_libs(ss) build/pingo_gse/standin/pingo_slice_ss.lib
    set slice_libs(ff) build/pingo_gse/standin/pingo_slice_ss.lib
}

# floorplan
set floorplan_slice_gap 2.0
set floorplan_spine_height 70.2
set floorplan_strip_height 10.26
set floorplan_halo 0.54
set slice_pin_margin 1.0
# The slice's M5 straps run through its pin edge, a VDD and VSS pair every 5.4 um from its core margin, so the pins
# keep off those columns.
set slice_m5_straps {1.08 0.3 0.12 0.072 5.4}
set north_pin_step 3
set west_pin_step 5

# power grid
# Each rail's bumps stand 50 um apart, VSS half a bump pitch from VDD in both directions. The rows are set so that
# each slice row lies under two bump rows of each rail. A mesh pitch of a ninth of the bump pitch puts a strap of
# the right rail under the centre of every bump.
set power_bump_pitch 50.0
set power_bump_origin {25.0 10.0}
set power_bump_pad 16.0
set power_mesh_width 1.6
set power_mesh_pitch [expr {round($power_bump_pitch / 9 * 1000) / 1000.0}]
set power_supply_volts 0.63
set power_drop_limit_pct 2.5

# placement
# The spine's cells fill about a fifth of it. At a target of 0.35 they reached 40 to 59% in 10 um bins at the middle
# of the spine after the clock tree, where the detailed route's violations were densest (run pd-top-4); 0.30 spreads
# them further along the spine.
set place_density 0.30
