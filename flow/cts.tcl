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
# Each enable flop stands beside its gate and takes its clock from the gate's
# own clock net through a delay line that ends in a clkbuf_4 of its own. The
# clkbuf_4 keeps the clock-pin slew under 150 ps, which on the gates' long
# nets, and on a clock pin's net, read up to 207 ps at the typical corner.
set enable_lines [dict create]
foreach gate [get_cells -filter "ref_name =~ *__sdlclkp_*" *] {
    set gate_name [get_full_name $gate]
    set unit [lindex [split $gate_name "."] 0]
    set gate_inst [sta::sta_to_db_inst $gate]
    set gate_clock [[$gate_inst findITerm CLK] getNet]
    lassign [$gate_inst getLocation] gate_x gate_y
    foreach flop [get_cells -quiet $unit.enable_q*] {
        set flop_name [get_full_name $flop]
        set flop_inst [sta::sta_to_db_inst $flop]
        $flop_inst setLocation [expr {$gate_x - [[$flop_inst getMaster] getWidth]}] $gate_y
        set clock_pin [$flop_inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gate_clock
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $flop_name/CLK] \
            -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
            -buffer_name enable_clock -net_name enable_clock]
        dict set enable_lines $flop_name [list [get_full_name $buffer]]
        puts "Clock: $flop_name clocked from [$gate_clock getName], the clock of $gate_name"
    }
}
detailed_placement

# Enable flop offsets
# The delay line puts each enable flop 0.5 ns ahead of the mean arrival of
# the unscheduled flops of its clock. The gate's latch, clocked high in the
# tree, and the window flops' receiver outputs keep some setup from the early
# launch, and the offset keeps 0.5 ns from its 1.0 ns limit for the error of
# the placement estimate. Cells go in front of the line until the flop's
# estimated arrival is within 0.1 ns of its target, and a cell that
# overshoots is taken down one size.
set enable_offset -0.5
set enable_tolerance 0.1

# Delay cells, longest first, with their delay at ss into one cell
set line_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2}
set line_delays [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__clkdlybuf4s25_1 0.52 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.38 sky130_fd_sc_hd__clkbuf_2 0.20]

estimate_parasitics -placement
set targets [dict create]
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $enable_lines [get_full_name $cell]] || [get_property $cell ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set nominal [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    foreach flop [all_registers -cells -rise_clock $clock -edge_triggered] {
        if {[dict exists $enable_lines [get_full_name $flop]]} {
            dict set targets [get_full_name $flop] [expr {$nominal + $enable_offset}]
        }
    }
    puts [format "Clock: %s nominal arrival %.3f ns over %d flops" [get_name $clock] $nominal [llength $arrivals]]
}

for {set round 0} {$round < 6} {incr round} {
    set changes 0
    dict for {flop line} $enable_lines {
        set short [expr {[dict get $targets $flop] - [get_property [get_pins $flop/CLK] arrival_max_rise]}]
        set first [lindex $line 0]
        set first_pin [get_pins $first/A]
        lassign [[sta::sta_to_db_inst [get_cells $first]] getLocation] x y
        if {$short < -$enable_tolerance && [llength $line] > 1} {
            set index [lsearch $line_cells [get_property [get_cells $first] ref_name]]
            if {$index < [llength $line_cells] - 1} {
                replace_cell [get_cells $first] [lindex $line_cells [expr {$index + 1}]]
            } else {
                remove_buffers [get_cells $first]
                dict set enable_lines $flop [lrange $line 1 end]
            }
            incr changes
        } elseif {$short > $enable_tolerance} {
            set cell ""
            foreach candidate $line_cells {
                if {[dict get $line_delays $candidate] <= $short + $enable_tolerance} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq ""} continue
            set delay [insert_buffer -buffer_cell $cell -load_pins $first_pin -buffer_name enable_delay -net_name enable_delay \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            dict set enable_lines $flop [linsert $line 0 [get_full_name $delay]]
            incr changes
        }
    }
    detailed_placement
    estimate_parasitics -placement
    if {$changes == 0} break
}
dict for {flop line} $enable_lines {
    set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
    puts [format "Clock: %s at %.3f ns, target %.3f ns, through %s" $flop $arrival [dict get $targets $flop] \
        [join [lmap cell $line {get_property [get_cells $cell] ref_name}] ", "]]
}
set_dont_touch [get_cells [concat {*}[dict values $enable_lines]]]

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
