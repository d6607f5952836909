# lane regions
# Each lane's registers go in a region under its north pins, with their clock gates and every gate whose loads all
# lie in the same lane. The lane's copies of the FIFO control and of sca_ready stay free: they take gat_ready and
# sca_valid from the centre pins, and in the regions those inputs crossed up to 300 um ahead of their next-state logic
# (-71.7 ps on pd-top-8's placement, -260.6 ps on pd-top-9's), while their own outputs have a whole cycle to the lane. The spine's bottom and top 14.85 um stay outside every region, for the registers that face
# the slices. The global placer keeps other cells out of a region, so the regions are no larger than the lanes need at
# the placement density: with 10.8 um strips the cells outside them had 26.8% of their room against the target of
# 30%.

proc lane_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_output_fifo\.g_entry\[\d+\]\.g_lane\[(\d)\]\.} $name -> lane]
            || [regexp {^u_scatter\.g_lane\[(\d)\]\.} $name -> lane]
            || [regexp {^u_output_fifo\.g_head\[(\d)\]\.} $name -> lane]
            || [regexp {^(?:fifo|scatter)_rst_n\[(\d)\]$} $name -> lane]} {
        return [expr {$lane < 8 ? $lane : ""}]
    }
    foreach {pattern width} {
        {^u_scatter\.port_data\[(\d+)\]$} 96
        {^u_scatter\.port_index\[(\d+)\]$} 11
        {^u_return\.lane_select\[(\d+)\]$} 8
    } {
        if {[regexp $pattern $name -> bit]} {
            return [expr {$bit / $width}]
        }
    }
    return ""
}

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

proc lane_regions {spine_bottom spine_top region_type} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(3.4 * $dbu)}]
    set strip [expr {round(14.85 * $dbu)}]

    # named members
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set lane [lane_of [$inst getName]]
        if {$lane ne ""} {
            dict set members [$inst getName] $lane
        }
    }
    set named [dict size $members]

    # gates whose loads all lie in one lane, traced back from the registers
    for {set round 0} {$round < 40} {incr round} {
        set added 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $members $name] || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}
                    || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} {
                continue
            }
            set lane ""
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    set lane none
                    break
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_name [[$load getInst] getName]
                    set load_lane [expr {[dict exists $members $load_name] ? [dict get $members $load_name] : "none"}]
                    if {$lane eq ""} {
                        set lane $load_lane
                    } elseif {$lane ne $load_lane} {
                        set lane none
                    }
                    incr loads
                }
            }
            if {$loads && $lane ne "" && $lane ne "none"} {
                dict set members $name $lane
                incr added
            }
        }
        if {!$added} {
            break
        }
    }

    # regions
    set counts {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lassign [lane_pin_range $lane] low high
        set region [odb::dbRegion_create $block "lane_$lane"]
        $region setRegionType $region_type
        odb::dbBox_create $region [expr {$low - $margin}] [expr {$spine_bottom + $strip}] [expr {$high + $margin}] \
            [expr {$spine_top - $strip}]
        set group [odb::dbGroup_create $region "lane_$lane"]
        dict set groups $lane $group
        dict set counts $lane 0
    }
    dict for {name lane} $members {
        [dict get $groups $lane] addInst [$block findInst $name]
        dict incr counts $lane
    }
    puts "place: lane regions hold [dict size $members] cells, $named of them by name, by lane [dict values $counts]"
}

# The regions serve global and detailed placement only. check_placement stops on them (a range error in its row
# lookup), and later legalization moves lane cells by a few sites at most.
proc lane_regions_remove {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match lane_* [$group getName]]} {
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match lane_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
}
