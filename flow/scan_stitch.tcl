# Scan chains
# Sixteen chains, each inside one clock domain, stitched in placement order
# after global placement. The domain of a flop is the clock pin that its
# clock net reaches back through buffers, inverters and clock gates.

set block [ord::get_db_block]
set chain_plan {rx0_clk {0 1} rx1_clk {2 3} link_clk {4 5} core_clk {6 7 8 9 10 11 12 13 14 15}}
set band_height 50.0

# Input and output pin of the cells that pass a clock on
proc clock_pins {master} {
    switch -regexp -- $master {
        {__s?dlclkp_} {return {CLK GCLK}}
        {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_} {
            return [list A [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
        }
    }
    return {}
}

proc clock_root {net} {
    if {[info exists ::clock_root_of($net)]} {
        return $::clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            lassign [clock_pins [[[$iterm getInst] getMaster] getName]] input output
            if {$input ne "" && [[$iterm getMTerm] getName] eq $output} {
                set upstream [[[$iterm getInst] findITerm $input] getNet]
                if {$upstream ne "NULL"} {
                    set root [clock_root $upstream]
                }
            }
        }
    }
    set ::clock_root_of($net) $root
    return $root
}

proc output_net {flop} {
    set output [$flop findITerm Q]
    if {$output eq "NULL"} {
        set output [$flop findITerm Q_N]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan"]
        $output connect $net
    }
    return $net
}

# A flop that clocks on the falling edge, by its kit cell
proc falling_edge {flop} {
    return [regexp {__s?df[a-z]*n_[0-9]+$} [[$flop getMaster] getName]]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $chain_plan $root]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# Chains by location
# A domain is cut into columns of equal flop count, one chain per column,
# and each column is walked in bands from south to north, turning at each
# band. No chain may end on the first flop of a synchronizer, which would
# leave the shift-out timing to a flop that is meant to go metastable.
set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
dict for {clock indexes} $chain_plan {
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set column {}
        foreach item [lrange $flops $first $last] {
            lassign $item x y inst
            set row [expr {$y / $band}]
            lappend column [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $column]] {lindex $item 2}]

        # Falling-edge flops head the chain, so no bit passes two flops in
        # one shift cycle.
        set falling {}
        set rising {}
        foreach flop $walk {
            if {[falling_edge $flop]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        if {[llength $rising] && [string match "*stage1*" [[lindex $rising end] getName]]} {
            set rising [lreverse $rising]
        }
        set chain [concat $falling $rising]

        set index [lindex $indexes $part]
        set previous [port_net "scan_in\[$index\]"]
        foreach flop $chain {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop]
        }

        # The scan output leaves its tie cell for the chain's last flop. A tie
        # that then drives nothing goes too.
        set out_term [$block findBTerm "scan_out\[$index\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            set loads 0
            set drivers {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers $iterm
                } else {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
                foreach iterm $drivers {
                    set tie [$iterm getInst]
                    $iterm disconnect
                    set used 0
                    foreach other [$tie getITerms] {
                        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                            set used 1
                        }
                    }
                    if {!$used && [string match "*__conb_*" [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old_net
            }
        }
        $out_term connect $previous
        puts "Scan: chain $index on $clock, [llength $chain] flops"
        if {[llength $falling]} {
            puts "Scan: chain $index starts with [llength $falling] falling-edge flops"
        }
    }
}
