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
        if {[string match $pattern [$inst getName]]} {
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
# The nearest gap of the cell's width in the rows within 20 um of the
# point, on the site grid, with fill and decap already removed.
proc free_place {master x y} {
    set width [$master getWidth]
    set reach [expr {20 * [$::block getDbUnitsPerMicron]}]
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
        error "change: no free place for [$master getName] within 20 um of ($x, $y)"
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
    lassign [free_place [$inst getMaster] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y orient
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
# The new register takes its name from synthesis of the new RTL, so that
# the netlists compare register by register. Its scan twin replaces the
# synthesized flop as everywhere else.
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+\\(u_config\.line_length_loaded\S*)} [read $netlist]]
close $netlist
if {[llength $synthesized] != 3} {
    error "change: no single line_length_loaded register in $::env(SYNTH_NETLIST)"
}
lassign $synthesized -> synthesized_master flop_name
regsub {__(df[a-z]+_[0-9]+)$} $synthesized_master {__s\1} flop_master

# The restart register of the sequencer gives the new register its clock,
# reset and scan enable, and the new register follows it on its chain.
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

# The copy step's enable of the active LINE_LENGTH_NOMINAL register, the
# AND of the step decode and apply_valid in the synthesized netlist of
# release 1.1
set apply_net [$block findNet {u_config.g_shadow[2].u_register._003_}]
if {$apply_net eq "NULL"} {
    error "change: no enable net of the LINE_LENGTH_NOMINAL register"
}

# New register
set loaded_flop [odb::dbInst_create $block [$db findMaster $flop_master] $flop_name]
set loaded_net [odb::dbNet_create $block u_config.line_length_loaded]
[$loaded_flop findITerm CLK] connect [pin_net $restart_flop CLK]
[$loaded_flop findITerm RESET_B] connect [pin_net $restart_flop RESET_B]
[$loaded_flop findITerm SCE] connect [pin_net $restart_flop SCE]
[$loaded_flop findITerm D] connect $apply_net
[$loaded_flop findITerm SCD] connect $restart_net
[$loaded_flop findITerm Q] connect $loaded_net
set chain_next [lindex $chain_loads 0]
$chain_next disconnect
$chain_next connect $loaded_net

# Restart OR
set restart_or [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_1] u_lock.restart_or]
set loop_restart [odb::dbNet_create $block loop_restart]
[$restart_or findITerm A] connect $loaded_net
[$restart_or findITerm B] connect $restart_net
[$restart_or findITerm X] connect $loop_restart
foreach iterm $restart_loads {
    $iterm disconnect
    $iterm connect $loop_restart
}

# Places
# The OR goes beside the phase lock gates that it drives and the restart
# register, and the new register beside the OR, the next flop on its chain
# and the driver of its data input.
place_beside $restart_or [concat [lmap iterm $restart_loads {$iterm getInst}] [list $restart_flop]]
set apply_driver [lindex [lmap iterm [$apply_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
}] 0]
place_beside $loaded_flop [list $restart_or [$chain_next getInst] $apply_driver]
set added [list $loaded_flop $restart_or]
set added_list [open $::env(CHANGE)/added_cells.txt w]
foreach inst $added {
    puts $added_list "[$inst getName] [[$inst getMaster] getName]"
}
close $added_list
legalize [lmap inst $added {$inst getName}]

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
    set expected [expr {$before + ($loaded_flop in $flops)}]
    if {[llength $flops] != $expected} {
        error "change: scan chain $index went from $before to [llength $flops] flops"
    }
    incr index
}

write_db $::env(CHANGE_DB)
write_def $::env(CHANGE_DEF)
check_route change
