# Worst slack of each interface of the top at one corner, from the hand-off views alone (netlist, SPEF, the
# functional SDC with its references resolved, the kit's Liberty and the slice's view of that corner), for the
# integration notes. A report, not a check: it stops with an error when an input is missing or a port group finds
# no path, and prints what it found. Usage: CORNER=ss|ff sta -no_init -exit scripts/interface_slack.tcl
# (make interface-slack)
source flow/kit/kit.tcl
set corner $::env(CORNER)
set views build/views
set libs [concat $kit_libs($corner) $kit_macro_libs [list $views/pingo_slice/pingo_slice_$corner.lib]]
set inputs [concat $libs [list $views/pingo_gse/pingo_gse.v $views/pingo_gse/pingo_gse.spef \
    $views/pingo_gse/pingo_gse.func.sdc]]
foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
        error "interface_slack: $path is missing or empty (make views)"
    }
}
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $views/pingo_gse/pingo_gse.v
link_design pingo_gse
read_spef $views/pingo_gse/pingo_gse.spef
read_sdc $views/pingo_gse/pingo_gse.func.sdc

# worst slack over the paths from or to a group of ports, in ps
proc group_slack {direction patterns min_max} {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "interface_slack: no port matches $patterns"
    }
    set ends [find_timing_paths -$direction $ports -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "interface_slack: no $min_max path $direction $patterns"
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set interfaces {
    records {rec_data* rec_valid} {rec_ready}
    gather {gat_ready} {gat_data* gat_index* gat_color* gat_tag* gat_valid}
    scatter {sca_data* sca_index* sca_valid} {sca_ready}
    load {ld_data* ld_index* ld_valid} {ld_ready}
    drain {drn_ready} {drn_data* drn_index* drn_valid}
    apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr apb_irq}
}
foreach min_max [expr {$corner eq "ff" ? "min" : "max min"}] {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    puts [format "interface_slack: %-8s %12s %12s  (%s at %s, ps)" interface inputs outputs $check \
        [string toupper $corner]]
    foreach {name in out} $interfaces {
        puts [format "interface_slack: %-8s %12s %12s" $name [group_slack from $in $min_max] \
            [group_slack to $out $min_max]]
    }
}
