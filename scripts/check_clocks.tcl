# Clock-tree check at the slow corner, and the table of scheduled offsets

source $::env(FLOW_DIR)/corners.tcl
if {![info exists ::env(CHECK_DB)]} {
    error "check_clocks: CHECK_DB is not set"
}
# The table goes to the build folder's reports unless a path is given.
if {![info exists ::env(OFFSETS_TABLE)]} {
    if {![info exists ::env(REPORTS)]} {
        error "check_clocks: neither OFFSETS_TABLE nor REPORTS is set"
    }
    set ::env(OFFSETS_TABLE) $::env(REPORTS)/clock_offsets.rst
}
file mkdir [file dirname $::env(OFFSETS_TABLE)]
if {![file exists $::env(CHECK_DB)]} {
    error "check_clocks: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics: extracted where the final views give them, else estimated
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
        if {![file exists $spef]} {
            error "check_clocks: no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# A case file changes the trees before they are measured, to show a fault.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "check_clocks: case $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

set insertion_limits {core_clk 4.0 rx0_clk 3.5 rx1_clk 3.5 link_clk 3.5}

# With INSERTION_MARGIN set, each tree must also end that far under its
# limit, which release 1.3 asks for (0.2 ns).
set insertion_margin [expr {[info exists ::env(INSERTION_MARGIN)] ? $::env(INSERTION_MARGIN) : 0.0}]
set skew_limit 0.6
set offset_tolerance 1.0
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set failed 0

proc result {name passed text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr ::failed
    }
}

# Early and late arrival of one edge of a pin's clock, rise or fall, at the
# pin, whichever way the tree turns it
proc arrival {pin scene {edge rise}} {
    set listing $::env(OFFSETS_TABLE).arrival
    report_arrival -scene $scene -digits 4 $pin > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    file delete $listing
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    if {![regexp "\\(\\S+ $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "check_clocks: no $edge clock arrival at [get_full_name $pin] in '$text'"
    }
    if {[string is double -strict $rise_early]} {
        return [list $rise_early $rise_late]
    }
    if {![string is double -strict $fall_early]} {
        error "check_clocks: no $edge clock arrival at [get_full_name $pin] in '$text'"
    }
    list $fall_early $fall_late
}

# Insertion delay of one edge of a clock at a sink: its arrival after the
# same edge at the clock's own pin
proc insertion {pin clock scene {edge rise}} {
    lassign [arrival $pin $scene $edge] early late
    lassign [dict get $::edge_times $clock $scene $edge] port_early port_late
    list [expr {$early - $port_early}] [expr {$late - $port_late}]
}

proc middle {args} {
    lassign [insertion {*}$args] early late
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Worst slack of the paths that a report_checks selection finds
proc worst_slack {args} {
    set listing $::env(OFFSETS_TABLE).paths
    report_checks {*}$args -group_path_count 1000 -endpoint_path_count 1 -format end -digits 4 > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    file delete $listing
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)( \((MET|VIOLATED)\))?$} $line -> required actual slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Sinks by clock
# Enable flops of the root gates are scheduled early, and the SRAM read
# clocks late. Every other flop is unscheduled, the falling-edge HDMI port
# registers among them, which are taken at the falling edge. The nominal
# arrival of a clock is the mean arrival of its unscheduled flops, the same
# set that the skew figure spans.
set enable_flops [get_cells *u_gate_*.enable_q*]
if {[llength $enable_flops] == 0} {
    error "check_clocks: no root-gate enable flops found"
}
set scheduled [lmap flop $enable_flops {get_full_name $flop}]
set means {}
set fast_means {}
set clock_of {}
set edge_times {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_property $clock sources]
    foreach scene {slow fast} {
        foreach edge {rise fall} {
            dict set edge_times $name $scene $edge [arrival $port $scene $edge]
        }
    }
    set flops {}
    set others {}
    set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach pin $rising {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell in $scheduled} {
            dict set clock_of $cell $name
        } elseif {[get_property [get_cells $cell] ref_name] eq $sram_master} {
            lappend others $pin
        } else {
            lappend flops [list $pin rise]
        }
    }
    # The SRAM model times its clock pins on the falling edge only. Its write
    # clock counts for insertion at the rising edge, and its read clock is
    # scheduled.
    set falling 0
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            if {[get_name $pin] eq "clk0" && [get_full_name $pin] ni [lmap other $others {get_full_name $other}]} {
                lappend others $pin
            }
        } elseif {[get_full_name $pin] ni [lmap sink $flops {get_full_name [lindex $sink 0]}]} {
            lappend flops [list $pin fall]
            incr falling
        }
    }
    if {[llength $flops] == 0} {
        error "check_clocks: $name reaches no flops"
    }

    set middles [lmap sink $flops {middle [lindex $sink 0] $name slow [lindex $sink 1]}]
    set lates [concat [lmap sink $flops {lindex [insertion [lindex $sink 0] $name slow [lindex $sink 1]] 1}] \
        [lmap pin $others {lindex [insertion $pin $name slow] 1}]]
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    dict set means $name [mean $middles]
    dict set fast_means $name [mean [lmap sink $flops {middle [lindex $sink 0] $name fast [lindex $sink 1]}]]
    set limit [dict get $insertion_limits $name]
    result "insertion $name" [expr {$insertion <= $limit - $insertion_margin}] \
        [format "%.3f ns latest arrival over %d sinks, %d of them on the falling edge and %d SRAM write clocks, mean %.3f ns (limit %.1f ns, margin %.1f ns)" \
            $insertion [llength $lates] $falling [llength $others] [dict get $means $name] $limit $insertion_margin]
    result "skew $name" [expr {$skew <= $skew_limit}] \
        [format "%.3f ns among %d unscheduled flops, %d of them on the falling edge (limit %.1f ns)" \
            $skew [llength $flops] $falling $skew_limit]
}

# Scheduled offsets
# Each enable flop is measured against the nominal arrival of its clock, at
# each corner on its own. Its paths are those that it launches (the gate's
# latch, and for a window gate the receiver's outputs) and those that it
# captures, from the control logic.
set rows {}
foreach flop $enable_flops {
    set name [get_full_name $flop]
    set unit [lindex [split $name "."] 0]
    if {![dict exists $clock_of $name]} {
        error "check_clocks: no clock for $name"
    }
    set clock [dict get $clock_of $name]
    set clock_pin [get_pins $name/CLK]
    set offset [expr {[middle $clock_pin $clock slow] - [dict get $means $clock]}]
    set offset_fast [expr {[middle $clock_pin $clock fast] - [dict get $fast_means $clock]}]
    result "offset $name" [expr {abs($offset) <= $offset_tolerance}] \
        [format "%.3f ns against the nominal arrival of %s (within %.1f ns)" $offset $clock $offset_tolerance]
    set launch_setup [worst_slack -from $flop -path_delay max -scene slow]
    set launch_hold [worst_slack -from $flop -path_delay min -scene fast]
    set capture_setup [worst_slack -to [get_pins $name/D] -path_delay max -scene slow]
    set capture_hold [worst_slack -to [get_pins $name/D] -path_delay min -scene fast]
    lappend rows [list "$unit enable flop" $offset [expr {-$offset}] [expr {-$offset_fast}] \
        $launch_setup $launch_hold $capture_setup $capture_hold]
}

# SRAM read clocks
# Each read clock must arrive no earlier than the clock of every register
# that captures its read data.
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
    error "check_clocks: no SRAMs found"
}
set least ""
set offsets {}
set offsets_fast {}
set read_clocks {}
foreach sram $srams {
    set name [get_full_name $sram]
    set read_clock [get_pins $name/clk1]
    lappend read_clocks $read_clock
    set captures {}
    foreach end [get_fanout -from [get_pins $name/dout1*] -endpoints_only] {
        set capture_clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        if {$capture_clock ne ""} {
            lappend captures $capture_clock
        }
    }
    if {[llength $captures] == 0} {
        error "check_clocks: no capture registers found for $name"
    }
    set read_arrival [middle $read_clock core_clk slow]
    set latest [tcl::mathfunc::max {*}[lmap pin $captures {middle $pin core_clk slow}]]
    set margin [expr {$read_arrival - $latest}]
    if {$least eq "" || $margin < $least} {
        set least $margin
        set least_name $name
    }
    if {$margin < 0} {
        puts [format "  %s: read clock %.3f ns before its latest capture register" $name [expr {-$margin}]]
    }
    lappend offsets [expr {$read_arrival - [dict get $means core_clk]}]
    lappend offsets_fast [expr {[middle $read_clock core_clk fast] - [dict get $fast_means core_clk]}]
}
result "sram read clocks" [expr {$least >= 0}] \
    [format "%d SRAMs, each read clock at least %.3f ns after its capture registers (least at %s)" \
        [llength $srams] $least $least_name]
set farthest [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
result "offset sram read clocks" [expr {$farthest <= $offset_tolerance}] \
    [format "%.3f to %.3f ns against the nominal arrival of core_clk (within %.1f ns)" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $offset_tolerance]
set read_setup [worst_slack -from $read_clocks -path_delay max -scene slow]
set read_hold [worst_slack -from $read_clocks -path_delay min -scene fast]
set read_inputs [get_pins -of_objects $srams -filter "name =~ addr1* || name == csb1"]
set read_capture_setup [worst_slack -to $read_inputs -path_delay max -scene slow]
set read_capture_hold [worst_slack -to $read_inputs -path_delay min -scene fast]
lappend rows [list "SRAM read clocks ([llength $srams])" [mean $offsets] [expr {-[mean $offsets]}] \
    [expr {-[mean $offsets_fast]}] $read_setup $read_hold $read_capture_setup $read_capture_hold]

# Offsets table
set table [open $::env(OFFSETS_TABLE) w]
puts $table "==========================
Scheduled clock offsets
==========================

This table is generated by the clock check (``make check-clocks``) from the
final layout, and ``make signoff`` writes it here again.

An offset is a group's mean clock arrival against the nominal arrival of
its clock, at ss_100C_1v60 with parasitics $parasitics. The nominal
arrival is the mean arrival of the clock's unscheduled flops, the same
flops that the skew figure spans, with the falling-edge HDMI port registers
taken at the falling edge. A negative offset is an early clock. The setup
slack bought is what the offset gives the paths that the group launches at
ss, and the hold cost is what it takes from them at ff_n40C_1v95. The paths
that the group captures lose that setup and gain that hold. The SRAM read
clocks are late, so their read data paths lose setup and gain hold, and
their read address and select paths do the opposite. The worst slacks are
those of each group's paths as built.

.. list-table::
   :header-rows: 1

   * - Register group
     - Offset (ns)
     - Setup slack bought at ss (ns)
     - Hold cost at ff (ns)
     - Launched paths, worst setup slack at ss (ns)
     - Launched paths, worst hold slack at ff (ns)
     - Captured paths, worst setup slack at ss (ns)
     - Captured paths, worst hold slack at ff (ns)"
foreach row $rows {
    lassign $row group offset bought cost
    puts $table [format "   * - %s\n     - %.3f\n     - %.3f\n     - %.3f" $group $offset $bought $cost]
    foreach slack [lrange $row 4 end] {
        puts $table "     - [if {$slack eq ""} {list no path} else {format %.3f $slack}]"
    }
}
close $table
puts "check_clocks: offsets table in $::env(OFFSETS_TABLE)"

puts "clock check: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
if {$failed} {
    exit 1
}
