proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# north edge of the top, west to east, as {group bits} pairs
# Lane p carries its own gather and scatter bits above its crossbar. The record stream and the shared handshakes
# sit at the centre beside the scheduler, and the load and drain streams at the east end beside the serializer.
# drn_ready reaches only the drain's output stage, which reads the drain buffer, so it stands with the drain stream:
# at the centre, 264 um from the drain's output registers, it missed setup by 10.5 ps at the first placement with
# the drain buffer (drn_ready to u_drain.drn_data[0], 157 ps in one wire buffer's net).
proc north_pin_groups {} {
    set groups {}
    foreach lane {0 1 2 3 centre 4 5 6 7 load drain} {
        switch $lane {
            centre {
                set bits [concat [bus_bits rec_data 0 127] rec_valid rec_ready \
                    [bus_bits gat_color 0 7] [bus_bits gat_tag 0 31] gat_valid gat_ready sca_valid sca_ready]
            }
            load {
                set bits [concat [bus_bits ld_index 0 10] [bus_bits ld_data 0 127] ld_valid ld_ready]
            }
            drain {
                set bits [concat [bus_bits drn_index 0 10] [bus_bits drn_data 0 95] drn_valid drn_ready]
            }
            default {
                set bits [concat [bus_bits gat_data [expr {96 * $lane}] [expr {96 * $lane + 95}]] \
                    [bus_bits gat_index [expr {11 * $lane}] [expr {11 * $lane + 10}]] \
                    [bus_bits sca_index [expr {11 * $lane}] [expr {11 * $lane + 10}]] \
                    [bus_bits sca_data [expr {96 * $lane}] [expr {96 * $lane + 95}]]]
                set lane lane$lane
            }
        }
        lappend groups $lane $bits
    }
    return $groups
}

# west edge of the top, north to south, with clk at the middle of the spine
proc west_pin_groups {} {
    return [list \
        apb [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] \
            [bus_bits apb_prdata 0 31] apb_pready apb_pslverr apb_irq] \
        clocks {pclk presetn clk rst_n} \
        test [concat scan_en test_mode [bus_bits scan_in 0 37] [bus_bits scan_out 0 37]]]
}

# north edge of the slice, west to east, in the order in which the spine's buses pass it
# Lanes 0 to 3 come first, then the load broadcast, the shared control with clk near the middle of the edge, the
# issue and drain controls and the return word, then lanes 4 to 7, so lane p of the broadcast buses meets every slice
# where the top's lane p registers stand.
proc slice_pin_groups {} {
    set groups {}
    foreach lane {0 1 2 3 load control issue return 4 5 6 7} {
        switch $lane {
            load {
                set bits [concat ld_valid [bus_bits ld_index 0 10] [bus_bits ld_data 0 127]]
            }
            control {
                set bits [concat clk rst_n [bus_bits slice_id 0 2] scan_en test_mode [bus_bits scan_in 0 3] \
                    [bus_bits scan_out 0 3]]
            }
            issue {
                set bits [concat bank_sel gi_valid dr_valid [bus_bits dr_addr 0 7] sc_valid sc_ready idle]
            }
            return {
                set bits [concat ret_valid [bus_bits ret_data 0 95]]
            }
            default {
                set bits [concat [bus_bits gi_lanes $lane $lane] \
                    [bus_bits gi_index [expr {11 * $lane}] [expr {11 * $lane + 10}]] \
                    [bus_bits sc_index [expr {11 * $lane}] [expr {11 * $lane + 10}]] \
                    [bus_bits sc_data [expr {96 * $lane}] [expr {96 * $lane + 95}]]]
                set lane lane$lane
            }
        }
        lappend groups $lane $bits
    }
    return $groups
}

# Spreads the groups over the free tracks, every step-th track inside a group, with equal gaps between the groups
# and at both ends. Returns {name position group} triples.
proc spread_pins {groups free step} {
    set span 0
    dict for {group bits} $groups {
        incr span [expr {([llength $bits] - 1) * $step + 1}]
    }
    set ends [expr {[dict size $groups] + 1}]
    set gap [expr {([llength $free] - $span) / $ends}]
    if {$gap < $step - 1} {
        error "pins: $span tracks wanted and [llength $free] free"
    }
    set index $gap
    set placed {}
    dict for {group bits} $groups {
        foreach bit $bits {
            lappend placed [list $bit [lindex $free $index] $group]
            incr index $step
        }
        incr index [expr {$gap + 1 - $step}]
    }
    return $placed
}

# track positions on one layer and axis between low and high, less those within clear of any blocked span
proc free_tracks {offset pitch low high {blocked {}} {clear 0}} {
    set tracks {}
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    for {set index $first} {$offset + $index * $pitch <= $high} {incr index} {
        set track [expr {round(($offset + $index * $pitch) * 1000) / 1000.0}]
        set open 1
        foreach span $blocked {
            lassign $span from to
            if {$track > $from - $clear && $track < $to + $clear} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend tracks $track
        }
    }
    return $tracks
}
