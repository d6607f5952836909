# x range of a lane's north pins
proc lane_pin_range {lane} {
    set block [ord::get_db_block]
    set low ""
    set high ""
    foreach {bus width} {gat_data 96 sca_data 96 gat_index 11 sca_index 11} {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            set box [[$block findBTerm "$bus\[$bit\]"] getBBox]
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
    }
    return [list $low $high]
}

# A late input that reaches registers in every lane gets one buffer for the loads under each lane's pins, at their
# centre, ahead of repair. Synthesis buffers the port first, and repair then rebuffered gat_ready's tree to its 950
# loads into chains, 14 buffers to a head register of lane 3 (-128.1 ps on pd-top-10's clock tree). The synthesis
# buffers come out first, so that the loads hang on the port buffer's net.
proc lane_fanout_buffers {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "place: no port buffer on $port"
    }
    set net [[$driver findITerm Y] getNet]

    # synthesis buffers below the port buffer
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach tree_net $nets {
            foreach iterm [$tree_net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }

    # one buffer for each lane's loads
    set ranges {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend ranges [lane_pin_range $lane]
    }
    set margin [expr {round(3.4 * [$block getDbUnitsPerMicron])}]
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set x [lindex [[$iterm getInst] getLocation] 0]
        set group centre
        for {set lane 0} {$lane < 8} {incr lane} {
            lassign [lindex $ranges $lane] low high
            if {$x >= $low - $margin && $x <= $high + $margin} {
                set group $lane
            }
        }
        dict lappend groups $group $iterm
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set added 0
    dict for {group iterms} $groups {
        if {[llength $iterms] < 8} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set name "${port}_lane_$group"
        set inst [odb::dbInst_create $block $master $name]
        set lane_net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $lane_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $lane_net
        }
        set x [expr {$x / [llength $iterms]}]
        $inst setLocation [expr {$x - $x % $site_width}] [expr {$y / [llength $iterms]}]
        $inst setPlacementStatus PLACED
        incr added
    }
    puts "place: $port: [llength $buffers] synthesis buffers taken out, [dict size $groups] groups of loads,\
        $added of them behind a buffer of their own"
}
