set start [clock milliseconds]
set problems 0

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    incr ::problems
}

proc stop {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

# output captured from one command, echoed to the log
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        return -code error $message
    }
    return $log
}

proc elapsed {step} {
    puts "flat_timing: $step after [expr {([clock milliseconds] - $::start) / 1000}] s"
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF
        FLAT_SLICE_INSTANCES FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
source flow/kit/kit.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_path $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slice_instances $::env(FLAT_SLICE_INSTANCES)
set run ${mode}_$corner
set report_path [file join $::env(FLAT_OUT) $run.txt]
if {$corner ni $kit_corners} {
    stop "corner $corner is not one of the kit's corners $kit_corners"
}
set libraries [concat $kit_libs($corner) $kit_macro_libs]
foreach path [concat $libraries [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_path]] {
    if {![file readable $path]} {
        stop "$path does not exist or cannot be read"
    }
}
puts "flat_timing: $run, top $top_netlist with $top_spef, slice $slice_netlist with $slice_spef, $sdc_path"

# libraries
# Only the Liberty warning that the kit's own flow suppresses is left out.
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
elapsed "libraries"

# netlists
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {captured {link_design pingo_gse}} log]} {
    stop "link_design pingo_gse: $log"
}

# A module that links to no Liberty cell or netlist becomes a black box. Tap, filler and decap cells have no
# Liberty view and no signal pin in the netlist, so only a black box with a connected pin fails.
set black_boxes 0
foreach {line module} [regexp -all -inline {module (\S+) not found} $log] {
    set cells [get_cells -hierarchical -filter "ref_name == $module"]
    set connected [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells]]
    if {[llength $connected]} {
        fail "$module is unresolved, with [llength $cells] instances on [llength $connected] nets"
    } else {
        incr black_boxes [llength $cells]
    }
}
puts "flat_timing: [sta::network_leaf_instance_count] leaf instances, $black_boxes unconnected physical cells"
set warnings [regexp -all -line -inline {^Warning(?!.*module \S+ not found).*$} $log]
if {[llength $warnings]} {
    fail "link_design: [llength $warnings] warnings, the first: [lindex $warnings 0]"
}

set slice_names {}
foreach slice [get_cells -hierarchical -filter "ref_name == pingo_slice"] {
    lappend slice_names [get_full_name $slice]
}
set slice_names [lsort $slice_names]
if {$slice_names ne [lsort $slice_instances]} {
    stop "the netlist holds the slice instances {$slice_names}, not {$slice_instances}"
}

elapsed "link"

# parasitics
# The top's SPEF comes first. A slice's SPEF then joins each net that crosses the slice's edge to the top's own
# network of that net, which a later read of the top's SPEF would replace.
proc read_parasitics {label command} {
    if {[catch {captured $command} log]} {
        fail "$label: $log"
        return
    }
    set warnings [regexp -all -line -inline {^Warning.*$} $log]
    if {[llength $warnings]} {
        fail "$label: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}
read_parasitics $top_spef [list read_spef $top_spef]
foreach instance $slice_instances {
    read_parasitics "$slice_spef on $instance" [list read_spef -path $instance $slice_spef]
}

elapsed "parasitics"

# constraints
set ::clock_tree_built 1
if {[catch {captured [list read_sdc $sdc_path]} log]} {
    stop "reading $sdc_path stopped: $log"
}
set warnings [regexp -all -line -inline {^Warning.*$} $log]
if {[llength $warnings]} {
    fail "$sdc_path: [llength $warnings] warnings, the first: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

# port delay references
# Port budgets count from the top level's own registers, as at sign-off, where the slices are abstracts. A
# reference inside a slice counts them from a different clock arrival.
set references {}
foreach key [array names ::clock_arrival::chosen] {
    dict set references {*}[split $key ,] 1
}
set channel [open $sdc_path]
set sdc_text [read $channel]
close $channel
set referenced_lines [regexp -all -line -inline {^.*-reference_pin.*$} $sdc_text]
foreach line $referenced_lines {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        stop "$sdc_path: a reference pin that this script does not read: $line"
    }
    dict set references $clock $pin 1
}
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        foreach instance $slice_instances {
            if {[string match $instance/* $pin]} {
                fail "port delays of $clock count from $pin, a register inside $instance, not one of the top level's own"
            }
        }
    }
}
elapsed "constraints"

# slice constraints out of the top SDC's reach
# The top SDC finds cells without -hierarchical, which in this netlist reaches the top's own cells only. The
# slices' SRAMs have a typical view alone and take the slice constraints' 10% derate, and in shift mode their
# scan flops are held on their enables like the top's.
set macro_cells {}
foreach macro $kit_macros {
    lappend macro_cells */$macro
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells $macro_cells]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells $macro_cells]
if {$mode eq "shift"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
    puts "flat_timing: shift held on the enables of [llength $scan_flops] scan flops"
}

# annotation
# Drivers without a load, such as unused cell outputs, carry no SPEF net and are counted apart.
set log [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated_count]
        || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial_count]} {
    stop "report_parasitic_annotation gave no counts"
}
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        return 1
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}
set loaded {}
set loadless 0
set section unannotated
foreach line [split $log "\n"] {
    if {[string match "Found * partially *" $line]} {
        set section partial
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {[has_load $name]} {
        lappend loaded $name
    } else {
        incr loadless
    }
}
if {[llength $loaded] + $loadless != $unannotated_count} {
    stop "report_parasitic_annotation listed [expr {[llength $loaded] + $loadless}] of $unannotated_count unannotated drivers"
}
if {[llength $loaded]} {
    fail "[llength $loaded] nets with a load have no parasitics, such as [join [lrange $loaded 0 4] {, }]"
}
if {$partial_count} {
    fail "$partial_count nets have loads outside their parasitics"
}
set annotation "$unannotated_count drivers unannotated ([llength $loaded] with a load, $loadless without), $partial_count partially"
puts "flat_timing: $annotation"

elapsed "annotation"

# slack
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e10} {
        fail "no $check path was timed"
        set worst 0
    }
    set tns [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    if {$worst < 0} {
        fail "$check misses by [picoseconds [expr {-$worst}]] ps at $failing endpoints"
    }
    lappend figures "$check [picoseconds $worst] ps, tns [picoseconds $tns] ps, $failing failing"
    dict set results $check [list [picoseconds $worst] [picoseconds $tns] $failing]
}

elapsed "slack"

# report
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel "flat timing of pingo_gse, $mode mode, corner $corner"
puts $channel "top $top_netlist, $top_spef"
puts $channel "slice $slice_netlist, $slice_spef on [join $slice_instances {, }]"
puts $channel "constraints $sdc_path"
puts $channel ""
puts $channel [format "%-6s %12s %12s %10s" check "worst ps" "tns ps" failing]
dict for {check values} $results {
    puts $channel [format "%-6s %12s %12s %10s" $check {*}$values]
}
puts $channel ""
puts $channel "parasitics: $annotation"
dict for {clock pins} $references {
    puts $channel "port delays of $clock count from [join [lsort [dict keys $pins]] {, }]"
}
close $channel

# Each path group gives up to ten paths. Only those at or below the tenth worst slack overall are reported.
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    if {![llength $ends]} {
        continue
    }
    set limit [sta::time_sta_ui [[lindex $ends [expr {min(9, [llength $ends] - 1)}]] slack]]
    set channel [open $report_path a]
    puts $channel "\n$check paths\n"
    close $channel
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -slack_max $limit \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_path
}

set seconds [expr {([clock milliseconds] - $start) / 1000}]
set verdict [expr {$problems ? "FAIL" : "PASS"}]
puts "flat_timing: $mode $corner: [join $figures {; }]; [llength $loaded] nets unannotated; $seconds s; $verdict"
exit [expr {$problems ? 1 : 0}]
