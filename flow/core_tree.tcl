# Core clock tree: trunk along the strips, taps by region, leaf trees, balance

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc output_of {inst} {
    $inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {__(clk)?(buf|inv|bufbuf|clkdlybuf|dlygate|dlymetal)} $master] && ![string match *sdlclkp* $master]}
}

# A root gate has its enable flop in the same unit. Local gates stand
# among the flops that they clock and count as sinks of their branch.
proc is_gate {inst} {
    string match *sdlclkp* [[$inst getMaster] getName]
}

proc is_root_gate {inst} {
    set unit [lindex [split [$inst getName] .] 0]
    expr {[is_gate $inst] && [llength [get_cells -quiet $unit.enable_q*]] > 0}
}

# Clock pins behind a tap, through the buffers and inverters of its tree and
# through local gates and their trees, so that the balance sees the flops
# behind a local gate
proc tap_sinks {tap} {
    net_sinks [[output_of $tap] getNet]
}

proc net_sinks {start} {
    lmap iterm [tree_loads $start 1] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}

# Input pins below a net, through buffers and inverters, and with
# through_gates through the local gates too
proc tree_loads {start {through_gates 0}} {
    set loads {}
    set todo [list $start]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend todo [[output_of $inst] getNet]
            } elseif {$through_gates && [is_gate $inst] && ![is_root_gate $inst]} {
                lappend todo [[$inst findITerm GCLK] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc latest_arrival {pins} {
    set latest 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [microns $x] [microns $y]
}

# Builder's core tree out
# Its branch points sit in the SRAM array, and the nets between them cross
# bank rows in the 60 um gaps, which the router leaves full. We take every
# buffer and inverter behind the pin out and hang the sinks back on the pin
# net, on their root gate or on their local gate. The trees below the local
# gates go too: the builder had padded them to its own insertion, four
# inverter levels for 553 flops behind a configuration gate.
set pin_net [[$block findBTerm core_clk] getNet]
set root_nets [list $pin_net]
set local_nets {}
set removed 0
for {set index 0} {$index < [llength $root_nets]} {incr index} {
    set root_net [lindex $root_nets $index]
    set todo [list $root_net]
    set sinks {}
    set cells {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend cells $inst
                lappend todo [[output_of $inst] getNet]
                continue
            }
            lappend sinks $iterm
            if {[is_gate $inst]} {
                lappend root_nets [[$inst findITerm GCLK] getNet]
                if {![is_root_gate $inst]} {
                    lappend local_nets [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }
    foreach cell $cells {
        set net [[output_of $cell] getNet]
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root_net} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    incr removed [llength $cells]
}
puts "Core tree: $removed cells of the builder's tree removed"

# Floorplan
# Banks and columns come from the SRAM outlines. The risers run up the row
# ends beside the array, the spine along the south strip.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend boxes [$inst getBBox]
    }
}
set columns [lsort -unique -real -index 0 [lmap box $boxes {list [microns [$box xMin]] [microns [$box xMax]]}]]
set banks [lsort -unique -real -index 0 [lmap box $boxes {list [microns [$box yMin]] [microns [$box yMax]]}]]
set array_x0 [lindex $columns 0 0]
set array_x1 [lindex $columns end 1]
set array_y0 [lindex $banks 0 0]
set row_end [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]
set channels {}
foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
    lappend channels [list [lindex $lower 1] [lindex $upper 0]]
}
lappend channels [list [lindex $banks end 1] $core_y1]
set west_riser [expr {$array_x0 - $row_end / 2}]
set east_riser [expr {$array_x1 + $row_end / 2}]
set spine [expr {($core_y0 + $array_y0) / 2}]

# Regions
# Strips are cut in tiles, channels in segments, and the sinks beside a bank
# in a column gap go with the nearer channel. Every region gets a tap for
# each branch, so that no leaf tree crosses a bank row.
set tile 300.0
set segment 350.0
set west_columns [expr {max(1, round(($array_x0 - $core_x0) / $tile))}]
set east_columns [expr {max(1, round(($core_x1 - $array_x1) / $tile))}]
set tile_rows [expr {max(1, round(($core_y1 - $core_y0) / $tile))}]
set south_columns [expr {max(1, round(($array_x1 - $array_x0) / $tile))}]
set segments [expr {max(1, round(($array_x1 - $array_x0) / $segment))}]

proc share {value low high count} {
    expr {max(0, min($count - 1, int(($value - $low) / ($high - $low) * $count)))}
}

proc nearest_channel {y} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach channel $::channels {
        lassign $channel low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc region_of {x y} {
    global array_x0 array_x1 array_y0 core_x0 core_x1 core_y0 core_y1 columns banks
    global west_columns east_columns tile_rows south_columns segments
    set row [share $y $core_y0 $core_y1 $tile_rows]
    if {$x < $array_x0 + 5} {
        return [list west [share $x $core_x0 $array_x0 $west_columns] $row]
    }
    if {$x > $array_x1 - 5} {
        return [list east [share $x $array_x1 $core_x1 $east_columns] $row]
    }
    if {$y < $array_y0} {
        return [list south [share $x $array_x0 $array_x1 $south_columns] 0]
    }
    foreach bank $banks {
        lassign $bank low high
        if {$y <= $low || $y >= $high} continue
        foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
            if {$x > [lindex $left 1] - 5 && $x < [lindex $right 0] + 5} {
                set channel [nearest_channel $y]
                return [list gap [lindex $left 1] $channel]
            }
        }
    }
    return [list channel [nearest_channel $y] [share $x $array_x0 $array_x1 $segments]]
}

# Root gates and the ungated branch
# The gates stand beside the pin, and a buffer there starts the ungated
# branch. Their enable flops are left off until the gates' own clock net
# takes them after the tree.
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_nets {}
set trunk_cells {}
set count 0

proc new_cell {name x y {kind buffer}} {
    global block buffer_master inverter_master trunk_cells dbu
    set master [expr {$kind eq "buffer" ? $buffer_master : $inverter_master}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    return $inst
}

proc drive {inst name {trunk 1}} {
    global block trunk_nets
    # A net never takes its driver's name, which a netlist can't hold
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_of $inst] connect $net
    if {$trunk} {
        lappend trunk_nets $net
    }
    return $net
}

lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set root_x [microns $pin_x]
set root_y [expr {$core_y0 + 10}]
set gates {}
foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    if {[is_root_gate $inst]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set unit [lindex [split [$gate getName] .] 0]
    foreach flop [get_cells -quiet $unit.enable_q*] {
        [[sta::sta_to_db_inst $flop] findITerm CLK] disconnect
    }
}
set ungated [new_cell clock_ungated $root_x [expr {$root_y + 20}]]
set branch_nets [list [drive $ungated clock_ungated]]
set offset -40
foreach gate $gates {
    $gate setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round(($root_y + 10) * $dbu)}]
    set offset [expr {-$offset}]
    lappend branch_nets [[$gate findITerm GCLK] getNet]
}

# Local gates by region
# A local gate whose flops lie in several regions, or more than a leaf tree's
# share in one, is copied so that each copy clocks the flops of one region,
# in runs of at most 150 along x. Its tree then stays in that region. The
# line-word gate of the panel timing had 100 flops across the SRAM array
# behind a six-level tree, and as the latest tap it set the whole core
# insertion. The copies share the gate's clock, enable and test enable.
set clone_size 150
set clones 0
foreach net $local_nets {
    set gate [driver_of $net]
    set by_region [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set point [pin_location $iterm]
        dict lappend by_region [region_of {*}$point] [list {*}$point $iterm]
    }
    set runs {}
    dict for {region members} $by_region {
        set members [lsort -real -index 0 $members]
        set pieces [expr {([llength $members] + $clone_size - 1) / $clone_size}]
        set length [expr {([llength $members] + $pieces - 1) / $pieces}]
        for {set first 0} {$first < [llength $members]} {incr first $length} {
            lappend runs [lrange $members $first [expr {$first + $length - 1}]]
        }
    }
    if {[llength $runs] < 2} continue
    set index 0
    foreach run $runs {
        set x [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 0}]] / [llength $run]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 1}]] / [llength $run]}]
        if {$index == 0} {
            set copy $gate
            set copy_net $net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_region$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            lappend local_nets $copy_net
            foreach member $run {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr clones
        }
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Core tree: $clones copies of local gates"

# Sinks by branch and region
# SRAM clock pins and local gates get taps of their own, apart from the flops
# beside them. A tap that mixed both was padded to its gated flops, which
# left its own flops up to 0.8 ns early.
set groups [dict create]
foreach source [list $pin_net {*}[lrange $branch_nets 1 end]] branch $branch_nets {
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $gates} continue
        set region [region_of {*}[pin_location $iterm]]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend region macro
        } elseif {[is_gate [$iterm getInst]]} {
            lappend region gate
        }
        dict lappend groups [list [$branch getName] {*}$region] $iterm
    }
}
[$ungated findITerm A] connect $pin_net

# Ribs
# A rib leaves a riser at one height and carries the taps of one tile row
# or one channel. Taps beside a bank are held at the channel's middle, so
# only their leaf trees enter the gap.
set ribs [dict create]
dict for {key iterms} $groups {
    lassign $key branch kind first second
    set points [lmap iterm $iterms {pin_location $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    switch $kind {
        west - east {
            set side $kind
            set rib [list row $second]
        }
        south {
            set side [expr {$x < $root_x ? "west" : "east"}]
            set rib [list south]
        }
        gap - channel {
            set channel [expr {$kind eq "gap" ? $second : $first}]
            lassign [lindex $channels $channel] low high
            set y [expr {($low + $high) / 2}]
            set rib [list channel $channel]
            set west_path [expr {abs($root_x - $west_riser) + ($x - $west_riser)}]
            set east_path [expr {abs($east_riser - $root_x) + ($east_riser - $x)}]
            set side [expr {$west_path <= $east_path ? "west" : "east"}]
        }
    }
    dict lappend ribs [list $branch $side {*}$rib] [list $x $y $iterms]
}

# Arms
# Each branch runs along the spine to a riser and up it, with a 16x inverter
# every 1.2 mm. An arm net drives the ribs that leave within its stretch, and
# the rib driver restores the polarity, so every tap is a buffer. Taps more
# than 600 um out along a rib hang on a second buffer there: a longer rib in
# a crowded channel is partly routed on met1 and extracts far slower than
# its estimate.
set span 1200.0
set rib_reach 600.0

proc arm_point {side along} {
    global root_x west_riser east_riser spine
    set riser [expr {$side eq "west" ? $west_riser : $east_riser}]
    set across [expr {abs($root_x - $riser)}]
    if {$along <= $across} {
        return [list [expr {$side eq "west" ? $root_x - $along : $root_x + $along}] $spine]
    }
    list $riser [expr {$spine + $along - $across}]
}

set tap_nets {}
foreach branch $branch_nets {
    set branch_name [$branch getName]
    set driver [driver_of $branch]
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [microns $driver_x]
    set driver_y [microns $driver_y]
    # A gate drives one buffer, which drives both arms.
    if {$driver in $gates} {
        set gate_buffer [new_cell clock_gate_buffer_[incr count] $driver_x [expr {$driver_y + 3}]]
        [$gate_buffer findITerm A] connect $branch
        set branch [drive $gate_buffer clock_gate_buffer_$count]
    }
    foreach side {west east} {
        set arm_ribs {}
        dict for {key members} $ribs {
            lassign $key rib_branch rib_side kind index
            if {$rib_branch ne $branch_name || $rib_side ne $side} continue
            if {$kind eq "south"} {
                foreach member $members {
                    set x [lindex $member 0]
                    lappend arm_ribs [list [expr {abs($root_x - $x)}] [list $x $spine] [list $member]]
                }
                continue
            }
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            set riser [expr {$side eq "west" ? $west_riser : $east_riser}]
            set along [expr {abs($root_x - $riser) + max(0, $y - $spine)}]
            lappend arm_ribs [list $along [list $riser $y] $members]
        }
        if {[llength $arm_ribs] == 0} continue
        set arm_ribs [lsort -real -index 0 $arm_ribs]
        set stages [expr {int([lindex $arm_ribs end 0] / $span) + 1}]
        set net $branch
        set arm_nets {}
        for {set stage 0} {$stage < $stages} {incr stage} {
            if {$stage == 0} {
                set point [list $driver_x [expr {$driver_y + 5}]]
            } else {
                set point [arm_point $side [expr {$stage * $span}]]
            }
            set inverter [new_cell clock_arm_[incr count] {*}$point inverter]
            [$inverter findITerm A] connect $net
            set net [drive $inverter clock_arm_$count]
            lappend arm_nets $net
        }
        foreach arm_rib $arm_ribs {
            lassign $arm_rib along point members
            set stage [expr {min($stages - 1, int($along / $span))}]
            set rib_driver [new_cell clock_rib_[incr count] {*}$point [expr {$stage % 2 ? "buffer" : "inverter"}]]
            [$rib_driver findITerm A] connect [lindex $arm_nets $stage]
            set rib_net [drive $rib_driver clock_rib_$count]
            set far_net ""
            foreach member $members {
                lassign $member x y iterms
                set tap [new_cell clock_tap_[incr count] $x $y]
                if {abs($x - [lindex $point 0]) <= $rib_reach} {
                    [$tap findITerm A] connect $rib_net
                } else {
                    if {$far_net eq ""} {
                        set repeater_x [expr {[lindex $point 0] + ($x > [lindex $point 0] ? $rib_reach : -$rib_reach)}]
                        set repeater [new_cell clock_rib_[incr count] $repeater_x [lindex $point 1]]
                        [$repeater findITerm A] connect $rib_net
                        set far_net [drive $repeater clock_rib_$count]
                    }
                    [$tap findITerm A] connect $far_net
                }
                set tap_net [drive $tap clock_tap_$count 0]
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $tap_net
                }
                lappend tap_nets $tap_net
            }
        }
    }
}
detailed_placement

# Trunk wires
# Double width and spacing on met3 and met4 for every net above the taps
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Core tree: [llength $trunk_cells] trunk cells, [llength $trunk_nets] trunk nets, [llength $tap_nets] taps"

# Leaf trees, and the trees below the local gates
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $local_nets] {$net getName}] -sink_clustering_size 30

# Balance
# Each tap is padded with delay cells up to the latest tap, by the wires as
# estimated from the placement. A pad that overshoots is taken down one size
# in the next round.
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
set pad_delays [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.38 sky130_fd_sc_hd__clkbuf_2 0.20]
set pad_tolerance 0.05
set_propagated_clock [all_clocks]

# A tap that carries only local gates is balanced gate by gate, with its
# pads in front of each gate, because the trees below the gates differ in
# depth. Padded at the tap, a gate that drives a few flops directly stayed
# 0.5 ns ahead of the deepest gate beside it. The gates are found through
# the small tree that the builder may put under such a tap.
set taps {}
set units {}
set tap_pins [dict create]
set pad_pins [dict create]
foreach net $tap_nets {
    set tap [driver_of $net]
    lappend taps $tap
    set loads [lmap iterm [tree_loads $net] {$iterm getInst}]
    set only_gates [expr {[llength $loads] > 0}]
    foreach inst $loads {
        if {![is_gate $inst]} {
            set only_gates 0
        }
    }
    if {$only_gates} {
        foreach gate $loads {
            lappend units $gate
            dict set tap_pins [$gate getName] [net_sinks [[$gate findITerm GCLK] getNet]]
            dict set pad_pins [$gate getName] CLK
        }
    } else {
        lappend units $tap
        dict set tap_pins [$tap getName] [tap_sinks $tap]
        dict set pad_pins [$tap getName] A
    }
}

proc tap_latencies {} {
    estimate_parasitics -placement
    set latencies [dict create]
    dict for {name pins} $::tap_pins {
        dict set latencies $name [latest_arrival $pins]
    }
    return $latencies
}

set pads [dict create]
set latencies [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
puts [format "Core tree: taps from %.3f to %.3f ns before balancing" [tcl::mathfunc::min {*}[dict values $latencies]] $target]
for {set round 0} {$round < 4} {incr round} {
    set changes 0
    foreach unit $units {
        set name [$unit getName]
        set short [expr {$target - [dict get $latencies $name]}]
        if {$short < -$pad_tolerance && [dict exists $pads $name]} {
            set last [get_cells [lindex [dict get $pads $name] end]]
            set index [lsearch $pad_cells [get_property $last ref_name]]
            if {$index < [llength $pad_cells] - 1} {
                replace_cell $last [lindex $pad_cells [expr {$index + 1}]]
            } else {
                remove_buffers $last
                dict set pads $name [lrange [dict get $pads $name] 0 end-1]
            }
            incr changes
            continue
        }
        while {$short > $pad_tolerance} {
            set cell ""
            foreach candidate $pad_cells {
                if {[dict get $pad_delays $candidate] <= $short + $pad_tolerance / 2} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq ""} break
            lassign [$unit getLocation] x y
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/[dict get $pad_pins $name]] -buffer_name clock_pad -net_name clock_pad \
                -location [list [microns $x] [expr {[microns $y] + 3}]]]
            dict lappend pads $name [get_full_name $pad]
            set short [expr {$short - [dict get $pad_delays $cell]}]
            incr changes
        }
    }
    detailed_placement
    set latencies [tap_latencies]
    puts [format "Core tree: round %d, %d changes, taps from %.3f to %.3f ns" $round $changes \
        [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]
    if {$changes == 0} break
}

# The gates, trunk and taps keep their cells through repair.
set_dont_touch [get_cells [lmap inst [concat $gates $trunk_cells $taps] {$inst getName}]]
