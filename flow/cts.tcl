# Clock trees, and setup and hold repair at both corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PLACE_DB)

set ::clock_tree_built 0
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Receive root gates
# Each root gate on a receive clock stands at the middle of the flops that it
# clocks, where the builder roots their tree, so the branch from the pin to
# the gate is the trunk. The window gate clocks nearly the whole receiver.
# Beside the pin of rx1_clk, which lies 600 um east of that receiver, its
# tree started with small inverters and ran to 3.95 ns, and where global
# placement left it, among its enable logic, to 4.8 ns.
foreach clock {rx0_clk rx1_clk} {
    set pin_net [[$block findBTerm $clock] getNet]
    foreach iterm [$pin_net getITerms] {
        set inst [$iterm getInst]
        set unit [lindex [split [$inst getName] .] 0]
        if {![string match *sdlclkp* [[$inst getMaster] getName]] || [llength [get_cells -quiet $unit.enable_q*]] == 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} {
            error "cts: root gate [$inst getName] clocks nothing"
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        puts [format "Clock: root gate %s placed at the middle of its %d sinks, %.1f %.1f" [$inst getName] $count \
            [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    }
}
detailed_placement

# Trees
# The builder builds every tree from its pin with the skew bounded to half
# the limit among unscheduled flops, which leaves the rest to routing and
# repair and keeps it from spending skew on timing. Its core tree is then
# taken out and built again along the strips, because the builder puts the
# core branch points inside the SRAM array.
clock_tree_synthesis -max_skew 0.3 -sink_clustering_size 30
source $::env(FLOW_DIR)/core_tree.tcl

# Root-gate enable flops
# Each enable flop moves onto its gate's own clock net, so it launches with
# the gate and the enable has the whole cycle to the gate's latch. These are
# the planned early offsets. The flop stands beside the net's driver and is
# clocked through a buffer of its own, because on the gates' long nets, and
# on a clock pin's net, its clock-pin slew read up to 207 ps at the typical
# corner against 150.
foreach gate [get_cells -filter "ref_name =~ *__sdlclkp_*" *] {
    set gate_name [get_full_name $gate]
    set unit [lindex [split $gate_name "."] 0]
    set gate_inst [sta::sta_to_db_inst $gate]
    set gate_clock [[$gate_inst findITerm CLK] getNet]
    lassign [$gate_inst getLocation] site_x site_y
    foreach iterm [$gate_clock getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] site_x site_y
        }
    }
    foreach flop [get_cells -quiet $unit.enable_q*] {
        set flop_inst [sta::sta_to_db_inst $flop]
        $flop_inst setLocation [expr {$site_x - [[$flop_inst getMaster] getWidth]}] $site_y
        set clock_pin [$flop_inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gate_clock
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins [get_full_name $flop]/CLK] \
            -location [list [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y]] \
            -buffer_name enable_clock -net_name enable_clock
        puts "Clock: [get_full_name $flop] clocked from [$gate_clock getName], the clock of $gate_name"
    }
}
detailed_placement

# SRAM read clocks
# Read data leaves the macro after the falling edge and turns unknown soon
# after the next rising edge, which Liberty does not state. A capture
# register clocked after the macro would take that unknown value although
# static timing passes it, so every read clock gets a buffer that makes it
# later than its capture registers.
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set read_clock [get_pins [get_full_name $sram]/clk1]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_1 -load_pins $read_clock \
        -buffer_name read_clock_delay -net_name read_clock_delayed
}

# Port budgets now follow the mean arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load repair, for the enable nets that now start at the gates
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup repair
repair_timing -setup -setup_margin 0.05

# Hold repair
# The cells that hold repair adds are listed for the hold-buffer budget.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
set hold_list [open $::env(HOLD_BUFFERS) w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_list "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $hold_list

# Legalization
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db $::env(CTS_DB)
write_def $::env(CTS_DEF)
