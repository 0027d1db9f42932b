# Pins, by interface and edge, bus bits in order

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

proc place_edge {side names from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west {set location [list 0 $position]}
            east {set location [list $::die_width $position]}
            south {set location [list $position 0]}
            north {set location [list $position $::die_height]}
        }
        set layer [expr {$side in {west east} ? "met3" : "met2"}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr ::pins_placed
    }
}

set pins_placed 0
set middle_x [expr {$die_width / 2}]

# HDMI 0: west edge, beside the receive logic in the middle of the west strip
set hdmi0 [concat [ports_matching {hdmi0_ch0_* hdmi0_ch1_*}] rx0_clk rx0_rst_n [ports_matching hdmi0_ch2_*]]
place_edge west $hdmi0 [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]

# HDMI 1: south edge, west half, under the array
# The clock pin comes first, at the west end. The receiver's packet and
# crossing logic lies north-west of the data pins, toward the control
# region, and a clock pin in the middle of the group put 600 um of trunk in
# front of the window gate.
set hdmi1 [concat rx1_clk rx1_rst_n [ports_matching {hdmi1_ch0_* hdmi1_ch1_* hdmi1_ch2_*}]]
place_edge south $hdmi1 $array_left [expr {$middle_x - 40}]

# Core clock: south edge, centre
place_edge south {core_clk core_rst_n} [expr {$middle_x - 10}] [expr {$middle_x + 10}]

# eDP: east edge
set edp [concat [ports_matching {edp_lane0_* edp_lane1_*}] link_clk link_rst_n edp_tx_enable \
    [ports_matching {edp_lane2_* edp_lane3_*}]]
place_edge east $edp [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]

# Sideband and test: north edge, over the west strip
set north [concat [ports_matching sb_*] [ports_matching scan_*]]
place_edge north $north [expr {$core_left + 20}] [expr {$array_left - 20}]

set port_count [llength [$block getBTerms]]
if {$pins_placed != $port_count} {
    error "pins: $pins_placed of $port_count ports placed"
}
