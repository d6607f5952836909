# Estimate-to-route correlation of the routed top, written to build/pingo_gse/reports/rc_correlation.txt by
# make top-rc-correlation: the wire capacitance of the 400 longest signal nets and the setup slack of up to 3,000
# endpoints at SS, once on parasitics estimated from a global route of the routed placement, with the global route
# stage's layers and adjustments, and once on the extraction of the detailed route (build/pingo_gse/route.spef).
# A measurement, not a check.
source flow/pingo_gse/top.tcl
top_load route {ss}
top_scale_layer_rc
set ::clock_tree_built 1
top_read_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0
global_route -congestion_iterations 10 -allow_congestion -resistance_aware
estimate_parasitics -global_routing
set block [ord::get_db_block]

# long nets by the half perimeter of their pins' instances
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    lappend nets [list [$net getName] $half_perimeter]
}
set nets [lrange [lsort -real -decreasing -index 1 $nets] 0 399]

proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {[regexp {Wire capacitance:\s+([0-9.e]+)(?:-([0-9.e]+))?} $text -> low high]} {
        return [expr {$high ne "" ? $high : $low}]
    }
    return ""
}

proc endpoint_slacks {} {
    set slacks {}
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s*\(} $line -> endpoint slack]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

set estimated_caps {}
foreach item $nets {
    dict set estimated_caps [lindex $item 0] [wire_cap [lindex $item 0]]
}
set estimated_slacks [endpoint_slacks]
read_spef build/pingo_gse/route.spef
set extracted_caps {}
foreach item $nets {
    dict set extracted_caps [lindex $item 0] [wire_cap [lindex $item 0]]
}
set extracted_slacks [endpoint_slacks]

set channel [open build/pingo_gse/reports/rc_correlation.txt w]
set sum_estimated 0
set sum_extracted 0
foreach item $nets {
    lassign $item name half_perimeter
    set estimated [dict get $estimated_caps $name]
    set extracted [dict get $extracted_caps $name]
    if {$estimated eq "" || $extracted eq ""} {
        continue
    }
    puts $channel [format "net %-60s hpwl %8.1f um est %8.4f ext %8.4f" $name $half_perimeter $estimated $extracted]
    set sum_estimated [expr {$sum_estimated + $estimated}]
    set sum_extracted [expr {$sum_extracted + $extracted}]
}
puts $channel [format "long nets: wire cap extracted / estimated = %.3f" [expr {$sum_extracted / $sum_estimated}]]
set changes {}
dict for {endpoint slack} $extracted_slacks {
    if {[dict exists $estimated_slacks $endpoint]} {
        set estimated [dict get $estimated_slacks $endpoint]
        lappend changes [expr {$slack - $estimated}]
        puts $channel [format "endpoint %-60s est %8.1f ext %8.1f" $endpoint $estimated $slack]
    }
}
set changes [lsort -real $changes]
set count [llength $changes]
if {$count == 0} {
    close $channel
    error "rc_correlation: no endpoint timed on both parasitics"
}
puts $channel [format "endpoints %d: slack change extracted - estimated: min %.1f median %.1f max %.1f" $count \
    [lindex $changes 0] [lindex $changes [expr {$count / 2}]] [lindex $changes end]]
close $channel
puts [exec tail -2 build/pingo_gse/reports/rc_correlation.txt]
