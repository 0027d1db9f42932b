# Release 1.2 on the routed layout of release 1.1: the nominal-length
# restart of the phase lock loop, added by hand as one scan flop and one OR
# gate, with only their nets routed again

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_round.tcl
read_db $::env(BASE_DB)

set ::clock_tree_built 1
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(CHANGE)

# Lookups
proc one_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "change: [llength $found] cells match $pattern, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

# Scan chains
# Each chain is followed from its scan input through scan data pins, and
# through the buffers and inverter pairs that repair put on the way, to its
# scan output.
proc next_on_chain {start out_net} {
    set nets [list $start]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq $out_net} {
                return ""
            }
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                    foreach output {X Y} {
                        set term [$inst findITerm $output]
                        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                            lappend further [$term getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    error "change: no scan data pin or scan output within 12 cells of net [$start getName]"
}

proc chain_flops {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    while {[set flop [next_on_chain $net $out_net]] ne ""} {
        lappend flops $flop
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set output [$flop findITerm Q_N]
        }
        set net [$output getNet]
        if {[llength $flops] > 100000} {
            error "change: scan chain $index does not reach scan_out\[$index\]"
        }
    }
    return $flops
}

proc falling_edge {flop} {
    return [regexp {__s?df[a-z]*n_[0-9]+$} [[$flop getMaster] getName]]
}

# Free place for a new cell
# The nearest gap of the cell's width in the rows within reach (um) of the
# point, on the site grid, with fill and decap already removed.
proc free_place {master x y reach_um} {
    set width [$master getWidth]
    set reach [expr {$reach_um * [$::block getDbUnitsPerMicron]}]
    set near {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
            && [$box yMax] > $y - 2 * $reach && [$box yMin] < $y + 2 * $reach} {
            lappend near [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set best ""
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set low [expr {max([$row_box xMin], $x - $reach)}]
        set high [expr {min([$row_box xMax], $x + $reach)}]
        set taken {}
        foreach box $near {
            lassign $box box_left box_right box_bottom box_top
            if {$box_bottom < [$row_box yMax] && $box_top > $row_y} {
                lappend taken [list $box_left $box_right]
            }
        }
        set origin [$row_box xMin]
        set start [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
            lassign $span taken_low taken_high
            for {set left $start} {$left + $width <= $taken_low} {incr left $site} {
                set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $left $row_y [$row getOrient]]
                }
            }
            set start [expr {max($start, $origin + (($taken_high - $origin + $site - 1) / $site) * $site)}]
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 1 end]
}

proc place_beside {inst neighbours} {
    set sum_x 0
    set sum_y 0
    foreach neighbour $neighbours {
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $neighbours]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    foreach reach {20 40 80} {
        set place [free_place [$inst getMaster] $x $y $reach]
        if {$place ne ""} {
            break
        }
    }
    if {$place eq ""} {
        error "change: no free place for [$inst getName] within 80 um of ($x, $y)"
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: [$inst getName] ([[$inst getMaster] getName]) placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Layout before the change
set chain_lengths [lmap index [lsort -integer [lmap term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} continue
    set index
}]] {llength [chain_flops $index]}]
puts "ECO: [remove_fills] fill and decap cells removed"
set net_pins [all_pin_places]
global_route -start_incremental

# Parts of the change
# A new register takes its name from synthesis of the new RTL, so that the
# netlists compare register by register. Its scan twin replaces the
# synthesized flop as everywhere else.
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized_netlist [read $netlist]
close $netlist

proc synthesized_register {pattern} {
    set found [regexp -all -inline "(sky130_fd_sc_hd__\\w+)\\s+\\\\?($pattern\\S*)" $::synthesized_netlist]
    if {[llength $found] != 3} {
        error "change: no single register $pattern in $::env(SYNTH_NETLIST)"
    }
    lassign $found -> master name
    regsub {__(df[a-z]+_[0-9]+)$} $master {__s\1} scan_master
    return [list $name $scan_master]
}

proc new_cell {master name connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Sinks of a net through the buffers and inverters that repair put in it,
# each with the number of inversions on the way
proc sinks {net {inverted 0}} {
    set found {}
    foreach iterm [loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
            lappend found {*}[sinks [pin_net [$iterm getInst] Y] [expr {!$inverted}]]
        } elseif {[regexp {__(clk)?buf_[0-9]+$} $master]} {
            lappend found {*}[sinks [pin_net [$iterm getInst] X] $inverted]
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# The restart register of the sequencer gives the new registers their
# clock, reset and scan enable, and they follow it on its chain.
set restart_flop [one_inst {u_sequencer.lock_restart$*}]
set restart_net [pin_net $restart_flop Q]
set chain_loads {}
set restart_loads {}
foreach iterm [loads $restart_net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend chain_loads $iterm
    } else {
        lappend restart_loads $iterm
    }
}
foreach iterm $restart_loads {
    if {![string match {u_lock.*} [[$iterm getInst] getName]]} {
        error "change: lock_restart load [[$iterm getInst] getName] is not in the phase lock"
    }
}
if {[llength $chain_loads] != 1 || [llength $restart_loads] == 0} {
    error "change: lock_restart drives [llength $chain_loads] scan pins and [llength $restart_loads] loads"
}
set chain_next [lindex $chain_loads 0]
set register_pins [dict create CLK [pin_net $restart_flop CLK] RESET_B [pin_net $restart_flop RESET_B] \
    SCE [pin_net $restart_flop SCE]]

# Nominal length loaded
# D is the copy step's enable of the active LINE_LENGTH_NOMINAL register,
# the AND of the step decode and apply_valid in the synthesized netlist of
# release 1.1.
set apply_net [$block findNet {u_config.g_shadow[2].u_register._003_}]
if {$apply_net eq "NULL"} {
    error "change: no enable net of the LINE_LENGTH_NOMINAL register"
}
lassign [synthesized_register {u_config\.line_length_loaded}] name master
set loaded_net [odb::dbNet_create $block u_config.line_length_loaded]
set loaded_flop [new_cell $master $name [dict merge $register_pins \
    [dict create D $apply_net SCD $restart_net Q $loaded_net]]]

# Restart OR into the phase lock
set loop_restart [odb::dbNet_create $block loop_restart]
set restart_or [new_cell sky130_fd_sc_hd__or2_1 u_lock.restart_or \
    [dict create A $loaded_net B $restart_net X $loop_restart]]
foreach iterm $restart_loads {
    $iterm disconnect
    $iterm connect $loop_restart
}

# Relock wait
# Set by a nominal length loaded in self-refresh (sequencer state 2) and
# held until the loop locks. Meanwhile the sequencer's loads of the
# self-refresh request see it still high.
set state_nets [lmap bit {0 1 2} {pin_net [one_inst "u_sequencer.state\\\[$bit\\\]\$*"] Q}]
set locked_net [pin_net [one_inst {u_lock.locked$*}] Q]
set request_flop [one_inst {u_config.psr_request$*}]
set request_net [pin_net $request_flop Q]

set self_refresh [odb::dbNet_create $block relock_self_refresh]
new_cell sky130_fd_sc_hd__nor3b_1 relock_state_decode \
    [dict create A [lindex $state_nets 2] B [lindex $state_nets 0] C_N [lindex $state_nets 1] Y $self_refresh]
set unlocked [odb::dbNet_create $block relock_unlocked]
new_cell sky130_fd_sc_hd__inv_1 relock_locked_inverter [dict create A $locked_net Y $unlocked]

lassign [synthesized_register {relock_wait}] name master
set relock_net [odb::dbNet_create $block relock_wait]
set relock_next [odb::dbNet_create $block relock_wait_next]
new_cell sky130_fd_sc_hd__a22o_1 relock_next_gate [dict create A1 $loaded_net A2 $self_refresh \
    B1 $relock_net B2 $unlocked X $relock_next]
set relock_flop [new_cell $master $name [dict merge $register_pins \
    [dict create D $relock_next SCD $loaded_net Q $relock_net]]]
$chain_next disconnect
$chain_next connect $relock_net

set held_low [odb::dbNet_create $block psr_held_n]
set held [odb::dbNet_create $block psr_held]
new_cell sky130_fd_sc_hd__a21oi_1 psr_held_gate [dict create A1 $relock_net A2 $unlocked B1 $request_net Y $held_low]
new_cell sky130_fd_sc_hd__inv_1 psr_held_inverter [dict create A $held_low Y $held]
set moved 0
foreach sink [sinks $request_net] {
    lassign $sink iterm inverted
    set name [[$iterm getInst] getName]
    if {$name eq "psr_held_gate"} {
        continue
    }
    if {[string match {u_sequencer.*} $name]} {
        $iterm disconnect
        $iterm connect [expr {$inverted ? $held_low : $held}]
        incr moved
    } elseif {![string match {u_config.*} $name]} {
        error "change: self-refresh request sink $name is in neither the sequencer nor the register block"
    }
}
if {!$moved} {
    error "change: no sequencer load of the self-refresh request"
}
puts "ECO: $moved sequencer loads of the self-refresh request moved to the held request"

# Places
# Each cell goes beside the placed cells that it drives, in an order that
# has every cell's loads placed before it.
proc placed_loads {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [loads $net] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE" && $cell ni $neighbours} {
                lappend neighbours $cell
            }
        }
    }
    if {![llength $neighbours]} {
        error "change: no placed load beside [$inst getName]"
    }
    return $neighbours
}

set added {}
foreach name [list u_lock.restart_or psr_held_inverter psr_held_gate [$loaded_flop getName] \
                  [$relock_flop getName] relock_next_gate relock_state_decode relock_locked_inverter] {
    set inst [$block findInst $name]
    place_beside $inst [placed_loads $inst]
    lappend added $inst
}
set added_list [open $::env(CHANGE)/added_cells.txt w]
foreach inst $added {
    puts $added_list "[$inst getName] [[$inst getMaster] getName]"
}
close $added_list
legalize [lmap inst $added {$inst getName}]

# Dead repair cells
# A buffer or inverter of the request's tree that drives nothing now goes,
# with its net.
proc tree_cells {net} {
    set cells {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
            set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm X]}]
            lappend cells {*}[tree_cells [$output getNet]] $inst
        }
    }
    return $cells
}

set removed_list [open $::env(CHANGE)/removed_cells.txt w]
foreach inst [tree_cells $request_net] {
    set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm X]}]
    set net [$output getNet]
    if {[llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        puts $removed_list "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
close $removed_list

# Routing of the changed nets
set rerouted_list [open $::env(CHANGE)/rerouted_nets.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $net_pins [$net getName]]
                              || [dict get $net_pins [$net getName]] ne [pin_places $net])} {
        puts $rerouted_list [$net getName]
    }
}
close $rerouted_list
remove_changed_wires $net_pins
fill_and_route change

# Scan chains after the change
# The lines take the form that stitching prints, with each chain's clock
# from the stitching of release 1.1, for the scan shift check.
set report [open $::env(BASE_SCAN_REPORT)]
set clocks [dict create]
foreach line [split [read $report] "\n"] {
    if {[regexp {^Scan: chain ([0-9]+) on ([a-z0-9_]+), [0-9]+ flops$} $line -> index clock]} {
        dict set clocks $index $clock
    }
}
close $report
set index 0
foreach before $chain_lengths {
    set flops [chain_flops $index]
    if {![dict exists $clocks $index]} {
        error "change: $::env(BASE_SCAN_REPORT) gives no clock of scan chain $index"
    }
    puts "Scan: chain $index on [dict get $clocks $index], [llength $flops] flops"
    set falling 0
    foreach flop $flops {
        if {![falling_edge $flop]} break
        incr falling
    }
    if {$falling} {
        puts "Scan: chain $index starts with $falling falling-edge flops"
    }
    set expected [expr {$before + ($loaded_flop in $flops) + ($relock_flop in $flops)}]
    if {[llength $flops] != $expected} {
        error "change: scan chain $index went from $before to [llength $flops] flops"
    }
    incr index
}

write_db $::env(CHANGE_DB)
write_def $::env(CHANGE_DEF)
check_route change
