set problems 0
set label views

proc fail {message} {
    puts "check_views: FAIL: $message"
    incr ::problems
}

proc stop {message} {
    fail $message
    finish
}

proc finish {} {
    set verdict [expr {$::problems ? "FAIL, $::problems problems" : "PASS"}]
    puts "check_views: $::label $verdict"
    exit [expr {$::problems ? 1 : 0}]
}

# output of one command, echoed to the log, with a stop on a tool error
proc captured {command} {
    if {[info commands utl::teeStringBegin] ne ""} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $command} message]
        set log [utl::teeStringEnd]
    } else {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $command} message]
        set log [sta::redirect_string_end]
        puts -nonewline $log
    }
    if {$failed} {
        stop "$command: $message"
    }
    return $log
}

# A reader that skips a line it can't parse only warns, so every warning of a read fails, except those that match
# allowed.
proc read_clean {command {allowed {^$}}} {
    set log [captured $command]
    foreach line [split $log "\n"] {
        if {[regexp -nocase {^\[?(warning|error)} $line] && ![regexp $allowed $line]} {
            fail "[lrange $command 0 1]: $line"
        }
    }
    return $log
}

proc require {paths} {
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} {
            stop "$path is missing or empty"
        }
    }
}

# signal and supply pins of a LEF macro as {name direction}, from the file itself
proc lef_pins {path macro} {
    set channel [open $path]
    set pins {}
    set inside 0
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set inside [expr {[lindex $words 1] eq $macro}]
            }
            PIN {
                set pin [expr {$inside ? [lindex $words 1] : ""}]
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set pins $pin [string tolower [lindex $words 1]]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
        }
    }
    close $channel
    if {![dict size $pins]} {
        stop "$path has no macro $macro with pins"
    }
    return $pins
}

# scalar and bus bit pins of a Liberty cell as {name direction}
proc liberty_pins {cell_path} {
    set pins {}
    foreach pin [get_lib_pins $cell_path/*] {
        if {![$pin is_bus]} {
            dict set pins [$pin name] [get_property $pin direction]
        }
    }
    return $pins
}

proc compare_pins {label expected found} {
    set missing {}
    set turned {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction && $name ni {VDD VSS}} {
            lappend turned "$name ($direction, [dict get $found $name])"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        fail "$label: [llength $missing] pins missing, such as [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $extra]} {
        fail "$label: [llength $extra] pins in excess, such as [join [lrange $extra 0 4] {, }]"
    }
    if {[llength $turned]} {
        fail "$label: [llength $turned] pins with another direction, such as [join [lrange $turned 0 4] {, }]"
    }
}

# the latest clock tree path of clk in a Liberty view, in ps
proc clock_insertion {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} \
            $text -> insertion]} {
        stop "$path has no clock tree path on clk"
    }
    return $insertion
}

# inputs
foreach name {VIEWS_STEP VIEWS_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set step $::env(VIEWS_STEP)
set level $::env(VIEWS_LEVEL)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set label "$step $level"
if {$level ni {pingo_slice pingo_gse}} {
    stop "level $level is neither pingo_slice nor pingo_gse"
}
source flow/kit/kit.tcl
set level_lef $views/$level/$level.lef
set slice_lef $views/pingo_slice/pingo_slice.lef
set physical_cells {^\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S+ has no liberty cell\.$}

proc read_kit_lefs {} {
    read_clean [list read_lef $::kit_tech_lef]
    foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
        read_clean [list read_lef $lef]
    }
}

switch $step {
    library {
        # the level's LEF and its three Liberty views in one session, each view with the LEF pins
        set libs {}
        foreach corner $kit_corners {
            lappend libs $views/$level/${level}_$corner.lib
        }
        require [concat $level_lef $libs]
        read_kit_lefs
        if {$level eq "pingo_gse"} {
            require $slice_lef
            read_clean [list read_lef $slice_lef]
        }
        read_clean [list read_lef $level_lef]
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL" || ![$master isBlock]} {
            stop "$level_lef holds no block $level"
        }
        define_corners {*}$kit_corners
        foreach corner $kit_corners lib $libs {
            read_clean [list read_liberty -corner $corner $lib]
            set cell_path ${level}_$corner/$level
            if {[llength [get_lib_cells -quiet $cell_path]] != 1} {
                stop "$lib holds no cell $cell_path"
            }
            compare_pins "$lib against $level_lef" [lef_pins $level_lef $level] [liberty_pins $cell_path]
        }

        # Each view must be of its own corner. A session with several corners loaded gives every view the slow
        # corner's clock-to-output, so the clock insertion is compared too.
        lassign [lmap lib $libs {clock_insertion $lib}] ss tt ff
        puts [format "check_views: clk insertion ss %.1f ps, tt %.1f ps, ff %.1f ps" $ss $tt $ff]
        if {!($ss > $tt && $tt > $ff)} {
            fail "the clk insertion does not fall from ss to tt to ff: $ss, $tt, $ff ps"
        }
    }

    floorplan {
        # the top's abstract as the chip would place it, in an empty floorplan with a margin
        set table [expr {[info exists ::env(VIEWS_TABLE)] ? $::env(VIEWS_TABLE) : "doc/north_pins.csv"}]
        set level_lib $views/$level/${level}_ss.lib
        require [list $level_lef $level_lib $table]
        read_kit_lefs
        read_clean [list read_lef $level_lef]
        read_clean [list read_liberty $level_lib]
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL" || ![$master isBlock]} {
            stop "$level_lef holds no block $level"
        }
        set width [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        file mkdir $views/work
        set channel [open $views/work/chip_$level.v w]
        puts $channel "module chip_$level ();\n  $level u_block ();\nendmodule"
        close $channel
        read_clean [list read_verilog $views/work/chip_$level.v]
        read_clean [list link_design chip_$level]
        set margin 10.8
        read_clean [list initialize_floorplan -site $kit_site \
            -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
            -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]]
        set inst [[ord::get_db_block] findInst u_block]
        $inst setOrigin [expr {round($margin * 1000)}] [expr {round($margin * 1000)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "check_views: %s placed at (%.3f, %.3f) to (%.3f, %.3f) um" $level [expr {[$box xMin] / 1000.0}] \
            [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]

        # Every north pin of the table must be a pin of the abstract, on its layer and at its x, at the top edge.
        set pins {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    dict set pins [$mterm getName] [list [[$shape getTechLayer] getName] \
                        [expr {([$shape xMin] + [$shape xMax]) / 2000.0}] [expr {[$shape yMax] / 1000.0}]]
                }
            }
        }
        set channel [open $table]
        set rows [lrange [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] "#*"] 1 end]
        close $channel
        set north 0
        set misplaced {}
        foreach row $rows {
            lassign [split $row ,] order name direction interface lane bit layer x
            if {![dict exists $pins $name]} {
                lappend misplaced "$name (not in the abstract)"
                continue
            }
            lassign [dict get $pins $name] pin_layer pin_x pin_top
            if {$pin_layer ne $layer || abs($pin_x - $x) > 0.0005 || abs($pin_top - $height) > 0.0005} {
                lappend misplaced "$name ($pin_layer at $pin_x, $pin_top um)"
            }
            incr north
        }
        if {![llength $rows]} {
            fail "$table lists no pin"
        }
        if {[llength $misplaced]} {
            fail "[llength $misplaced] pins of $table differ in $level_lef, such as [join [lrange $misplaced 0 4] {, }]"
        }
        puts "check_views: $north north pins of $table found in $level_lef, of [dict size $pins] pins"

        # The chip's bumps land on the M9 mesh, so each supply must have pin shapes there.
        foreach net {VDD VSS} {
            set mterm [$master findMTerm $net]
            if {$mterm eq "NULL"} {
                fail "$level_lef has no pin $net"
                continue
            }
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    dict incr layers [[$shape getTechLayer] getName]
                }
            }
            puts "check_views: $net pin shapes: [join [lmap {layer count} $layers {list $layer $count}] {, }]"
            if {![dict exists $layers M9]} {
                fail "$net has no pin shape on M9, only on [join [lsort [dict keys $layers]] {, }]"
            }
        }
    }

    netlist {
        # a netlist linked against the kit and the views that it instantiates
        set netlist $::env(VIEWS_FILE)
        set label "$step $level [file tail $netlist]"
        require [list $netlist $level_lef]
        read_kit_lefs
        set libs [concat $kit_libs(ss) $kit_macro_libs]
        if {$level eq "pingo_gse"} {
            require [list $slice_lef $views/pingo_slice/pingo_slice_ss.lib]
            read_clean [list read_lef $slice_lef]
            lappend libs $views/pingo_slice/pingo_slice_ss.lib
        }
        source $kit_platform/liberty_suppressions.tcl
        foreach lib $libs {
            read_clean [list read_liberty $lib]
        }
        read_clean [list read_verilog $netlist]

        # The kit's SRAM views are typical Liberty files without supply pins, so the link warns at every supply
        # connection of a macro and leaves it out. Those warnings pass when each macro has both, and every other
        # warning fails.
        set log [read_clean [list link_design $level] \
            "$physical_cells|^\\\[WARNING STA-0201\\\] .* port (VDD|VSS) not found\\.\$"]
        set block [ord::get_db_block]
        set macros 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $kit_macros} {
                incr macros
            }
        }
        set connected 0
        set pattern {^\[WARNING STA-0201\] .* instance (\S+)\s+port (VDD|VSS) not found}
        foreach {all name port} [regexp -all -inline -line $pattern $log] {
            set inst [$block findInst [string map {\\ {}} $name]]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ni $kit_macros} {
                fail "link_design $level: $all"
            } else {
                incr connected
            }
        }
        if {$connected} {
            puts "check_views: $connected supply pins of $macros kit macros in the netlist, left out by the link"
            if {$connected != 2 * $macros} {
                fail "$netlist connects $connected supply pins of $macros kit macros, [expr {2 * $macros}] expected"
            }
        }

        # The ports are those of the level's abstract, with the supply pins only in a netlist that has them.
        set ports {}
        foreach bterm [$block getBTerms] {
            dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
        }
        set expected [lef_pins $level_lef $level]
        if {![dict exists $ports VDD]} {
            set expected [dict remove $expected VDD VSS]
        }
        compare_pins "$netlist against $level_lef" $expected $ports
        puts "check_views: $netlist: [llength [$block getInsts]] instances, [dict size $ports] ports"
    }

    sdc {
        # a mode's SDC in plain OpenSTA with the views, and every port constrained
        set sdc_path $::env(VIEWS_FILE)
        set mode $::env(VIEWS_MODE)
        set label "$step $level $mode [file tail $sdc_path]"
        set netlist $views/$level/$level.v
        set spef $views/$level/$level.spef
        set libs [concat $kit_libs(ss) $kit_macro_libs]
        if {$level eq "pingo_gse"} {
            lappend libs $views/pingo_slice/pingo_slice_ss.lib
        }
        require [concat [list $sdc_path $netlist $spef] $libs]

        # Only SDC commands and object queries may appear, so that the file needs no procedure or file of
        # another installation.
        set commands {current_design create_clock create_generated_clock group_path set_case_analysis
            set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
            set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
            set_fanout_load set_ideal_network set_input_delay set_input_transition set_load set_logic_dc
            set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
            set_max_transition set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
            set_output_delay set_propagated_clock set_sense set_timing_derate set_units set_wire_load_mode
            set_wire_load_model}
        set queries {get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports all_clocks
            all_inputs all_outputs all_registers list}
        set channel [open $sdc_path]
        set number 0
        set command ""
        while {[gets $channel line] >= 0} {
            incr number
            if {$command eq ""} {
                set first $number
            }
            append command $line "\n"
            if {![info complete $command] || [string index $line end] eq "\\"} {
                continue
            }
            set text [string trim $command]
            set command ""
            if {$text eq "" || [string index $text 0] eq "#"} {
                continue
            }
            set word [lindex [split $text] 0]
            if {$word ni $commands} {
                fail "$sdc_path:$first: not an SDC command: [string range $text 0 80]"
                continue
            }
            # Braced words and escaped characters are literal, so only the brackets outside them call a command.
            regsub -all {\\.} $text {} bare
            regsub -all {\{[^{}]*\}} $bare {{}} bare
            foreach {all query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {
                if {$query ni $queries} {
                    fail "$sdc_path:$first: $query is not an SDC object query: [string range $text 0 80]"
                }
            }
        }
        close $channel
        if {$command ne ""} {
            fail "$sdc_path:$first: command without an end"
        }
        if {$problems} {
            finish
        }

        suppress_msg 1212
        foreach lib $libs {
            read_clean [list read_liberty $lib]
        }
        read_clean [list read_verilog $netlist]
        set log [captured [list link_design $level]]
        foreach line [split $log "\n"] {
            if {[regexp -nocase {^warning} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S+ not found} $line]} {
                fail "link_design: $line"
            }
        }
        read_clean [list read_spef $spef]
        read_clean [list read_sdc $sdc_path]

        # port delays as the session holds them
        file mkdir $views/work
        set written $views/work/check_[file tail $sdc_path]
        write_sdc -no_timestamp $written
        set channel [open $written]
        set delayed {}
        foreach {all name} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} \
                [read $channel]] {
            dict set delayed $name 1
        }
        close $channel

        # A port is constrained when it is a clock source, is held constant, has a port delay or has a timed path.
        # In shift the scan multiplexers hold the functional data off every flop, so many ports with a delay have
        # no timed path there.
        set unconstrained {}
        set counts {clock 0 constant 0 delay 0 exception 0 untimed 0}
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_full_name $port]
            set pin [sta::get_port_pin_error port $port]
            set timed [expr {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"}]
            if {[sta::is_clock_src $pin]} {
                dict incr counts clock
            } elseif {[sta::pin_case_logic_value $pin] in {0 1} || [sta::pin_logic_value $pin] in {0 1}} {
                dict incr counts constant
            } elseif {[dict exists $delayed $name]} {
                dict incr counts delay
                if {!$timed} {
                    dict incr counts untimed
                }
            } elseif {$timed} {
                dict incr counts exception
            } else {
                lappend unconstrained $name
            }
        }
        puts "check_views: ports: [dict get $counts clock] clocks, [dict get $counts constant] constant,\
            [dict get $counts delay] with a delay ([dict get $counts untimed] of them without a timed path in $mode),\
            [dict get $counts exception] timed through an exception alone, [llength $unconstrained] unconstrained"
        if {[llength $unconstrained]} {
            set names [lrange [lsort -dictionary $unconstrained] 0 9]
            fail "unconstrained ports ([llength $unconstrained]): [join $names {, }]"
        }
    }

    default {
        stop "no step $step"
    }
}

finish
