# Detailed routing of an ECO round, in a session of its own from the repaired database.
# When routing stops on a pin without an access point (DRT-1231), the pin's instance is added to
# build/pingo_gse/STAGE_access.txt and the session exits with status 3; the next session takes the wires of every
# net of each listed instance off and routes again from the repaired database (see mk/top.mk).
source flow/pingo_gse/top.tcl
set stage [lindex {eco eco2} [expr {([info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1) - 1}]]
set out build/pingo_gse
top_load ${stage}_repaired {ss}
set block [ord::get_db_block]
top_routing_layers

set listed {}
if {[file exists $out/${stage}_access.txt]} {
    set channel [open $out/${stage}_access.txt]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
}
set cleared 0
foreach name $listed {
    set inst [top_find inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "${stage}_route: [llength $listed] instances listed, wires of $cleared of their nets taken off"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $route_end_iter -verbose 1} \
    message]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
        set name [file dirname $pin_name]
        if {$name in $listed} {
            error "${stage}_route: $pin_name has no access point although its instance's wires were taken off"
        }
        set channel [open $out/${stage}_access.txt a]
        puts $channel $name
        close $channel
        puts "${stage}_route: stopped on $pin_name with no access point; its instance is listed for the next session"
        exit 3
    }
    error "${stage}_route: detailed routing stopped: $message"
}
puts "${stage}_route: [drt::detailed_route_num_drvs] violations after detailed routing"
filler_placement $kit_fill_cells
global_connect
check_placement
flow_save pingo_gse $stage

# parasitics for the Vt swaps that follow (flow/pingo_gse/eco_vt.tcl)
# The database is saved first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/$stage.spef
