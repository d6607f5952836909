# Estimate-to-route correlation of the routed slice, written to build/pingo_slice/reports/rc_correlation.txt by
# make slice-rc-correlation: the wire capacitance of the 400 longest signal nets and the setup slack of up to 3,000
# endpoints at SS, once on parasitics estimated from a global route of the routed placement and once on the
# extraction that the ECO stage starts from (build/pingo_slice/eco/route.spef). A measurement, not a check.
source flow/lib/flow.tcl
flow_load pingo_slice route {ss}
set ::clock_tree_built 1
flow_read_sdc pingo_slice
set_propagated_clock [all_clocks]
flow_routing_layers
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set block [ord::get_db_block]
# long nets by bounding box
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set xs {}; set ys {}
    foreach it [$net getITerms] { lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y }
    set hp [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    lappend nets [list [$net getName] $hp]
}
set nets [lrange [lsort -real -decreasing -index 1 $nets] 0 399]
proc wirecap {name} {
    sta::redirect_string_begin; report_net -digits 5 $name; set text [sta::redirect_string_end]
    if {[regexp {Wire capacitance:\s+([0-9.e]+)(?:-([0-9.e]+))?} $text -> c c2]} { return [expr {$c2 ne "" ? $c2 : $c}] }
    return ""
}
proc endslack {} {
    set out {}
    sta::redirect_string_begin; report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end; set rep [sta::redirect_string_end]
    foreach line [split $rep "\n"] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s*\(} $line -> ep slack]} { dict set out $ep $slack }
    }
    return $out
}
set est {}
foreach n $nets { dict set est [lindex $n 0] [wirecap [lindex $n 0]] }
set est_slack [endslack]
read_spef build/pingo_slice/eco/route.spef
set ext {}
foreach n $nets { dict set ext [lindex $n 0] [wirecap [lindex $n 0]] }
set ext_slack [endslack]
set ch [open build/pingo_slice/reports/rc_correlation.txt w]
set sum_e 0; set sum_x 0
foreach n $nets {
    lassign $n name hp
    set e [dict get $est $name]; set x [dict get $ext $name]
    if {$e eq "" || $x eq ""} continue
    puts $ch [format "net %-60s hpwl %8.1f um est %8.4f ext %8.4f" $name $hp $e $x]
    set sum_e [expr {$sum_e + $e}]; set sum_x [expr {$sum_x + $x}]
}
puts $ch [format "long nets: wire cap extracted / estimated = %.3f" [expr {$sum_x / $sum_e}]]
set diffs {}
dict for {ep s} $est_slack {
    if {[dict exists $ext_slack $ep]} {
        lappend diffs [expr {[dict get $ext_slack $ep] - $s}]
        puts $ch [format "endpoint %-60s est %8.1f ext %8.1f" $ep $s [dict get $ext_slack $ep]]
    }
}
set diffs [lsort -real $diffs]
set n [llength $diffs]
if {$n} {
    puts $ch [format "endpoints %d: slack change extracted - estimated: min %.1f median %.1f max %.1f" $n [lindex $diffs 0] [lindex $diffs [expr {$n/2}]] [lindex $diffs end]]
}
close $ch
puts [exec tail -2 build/pingo_slice/reports/rc_correlation.txt]
