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

# Early and late arrival of the rising clock edge at a pin
proc arrival {pin scene} {
    set listing $::env(OFFSETS_TABLE).arrival
    report_arrival -scene $scene -digits 4 $pin > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    file delete $listing
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "check_clocks: no rising clock arrival at [get_full_name $pin] in '$text'"
    }
    list $early $late
}

proc middle {pin scene} {
    lassign [arrival $pin $scene] early late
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
# clocks late. Every other flop is unscheduled.
set enable_flops [get_cells *u_gate_*.enable_q*]
if {[llength $enable_flops] == 0} {
    error "check_clocks: no root-gate enable flops found"
}
set scheduled [lmap flop $enable_flops {get_full_name $flop}]
set means {}
set fast_means {}
set clock_of {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set others {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell in $scheduled} {
            dict set clock_of $cell $name
        } elseif {[get_property [get_cells $cell] ref_name] eq $sram_master} {
            lappend others $pin
        } else {
            lappend flops $pin
        }
    }
    if {[llength $flops] == 0} {
        error "check_clocks: $name reaches no flops"
    }

    set middles [lmap pin $flops {middle $pin slow}]
    set lates [lmap pin [concat $flops $others] {lindex [arrival $pin slow] 1}]
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    dict set means $name [mean $middles]
    dict set fast_means $name [mean [lmap pin $flops {middle $pin fast}]]
    set limit [dict get $insertion_limits $name]
    result "insertion $name" [expr {$insertion <= $limit - $insertion_margin}] \
        [format "%.3f ns latest arrival over %d sinks, mean %.3f ns (limit %.1f ns, margin %.1f ns)" \
            $insertion [llength $lates] [dict get $means $name] $limit $insertion_margin]
    result "skew $name" [expr {$skew <= $skew_limit}] \
        [format "%.3f ns among %d unscheduled flops (limit %.1f ns)" $skew [llength $flops] $skew_limit]
}

# Scheduled offsets
# An enable flop is planned to be clocked with its gate, so its nominal
# offset is that of the gate's clock pin. Offsets count against the mean
# arrival of the unscheduled flops, at each corner on its own.
set rows {}
foreach flop $enable_flops {
    set name [get_full_name $flop]
    set unit [lindex [split $name "."] 0]
    set gate [get_cells -quiet $unit.u_gate.u_cell]
    if {[llength $gate] != 1 || ![dict exists $clock_of $name]} {
        error "check_clocks: no clock gate or clock for $name"
    }
    set clock [dict get $clock_of $name]
    set clock_pin [get_pins $name/CLK]
    set offset [expr {[middle $clock_pin slow] - [dict get $means $clock]}]
    set offset_fast [expr {[middle $clock_pin fast] - [dict get $fast_means $clock]}]
    set nominal [expr {[middle [get_pins [get_full_name $gate]/CLK] slow] - [dict get $means $clock]}]
    result "offset $name" [expr {abs($offset - $nominal) <= $offset_tolerance}] \
        [format "%.3f ns against a nominal %.3f ns (within %.1f ns)" $offset $nominal $offset_tolerance]
    set setup [worst_slack -from $flop -path_delay max -scene slow]
    set hold [worst_slack -from $flop -path_delay min -scene fast]
    lappend rows [list "$unit enable flop" $offset [expr {-$offset}] [expr {-$offset_fast}] $setup $hold]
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
    set read_arrival [middle $read_clock slow]
    set latest [tcl::mathfunc::max {*}[lmap pin $captures {middle $pin slow}]]
    set margin [expr {$read_arrival - $latest}]
    if {$least eq "" || $margin < $least} {
        set least $margin
        set least_name $name
    }
    if {$margin < 0} {
        puts [format "  %s: read clock %.3f ns before its latest capture register" $name [expr {-$margin}]]
    }
    lappend offsets [expr {$read_arrival - [dict get $means core_clk]}]
    lappend offsets_fast [expr {[middle $read_clock fast] - [dict get $fast_means core_clk]}]
}
result "sram read clocks" [expr {$least >= 0}] \
    [format "%d SRAMs, each read clock at least %.3f ns after its capture registers (least at %s)" \
        [llength $srams] $least $least_name]
set read_setup [worst_slack -from $read_clocks -path_delay max -scene slow]
set read_hold [worst_slack -from $read_clocks -path_delay min -scene fast]
lappend rows [list "SRAM read clocks ([llength $srams])" [mean $offsets] [expr {-[mean $offsets]}] \
    [expr {-[mean $offsets_fast]}] $read_setup $read_hold]

# Offsets table
set table [open $::env(OFFSETS_TABLE) w]
puts $table "==========================
Scheduled clock offsets
==========================

This table is generated by the clock check (``make check-clocks``) from the
final layout, and ``make signoff`` writes it here again.

Offsets are mean clock arrivals against the mean arrival of the unscheduled
flops of the same clock, at ss_100C_1v60, with parasitics $parasitics.
A negative offset is an early clock. The setup slack bought is what the
offset gives the paths that the group launches at ss, and the hold cost is
what it takes from them at ff_n40C_1v95. The SRAM read clocks are late, so
their read paths lose setup slack and gain hold slack, and the address and
control paths into the macros do the opposite. The worst slacks are those
of the paths that each group launches, as built.

.. list-table::
   :header-rows: 1

   * - Register group
     - Offset (ns)
     - Setup slack bought at ss (ns)
     - Hold cost at ff (ns)
     - Worst setup slack at ss (ns)
     - Worst hold slack at ff (ns)"
foreach row $rows {
    lassign $row group offset bought cost setup hold
    set setup [expr {$setup eq "" ? "no path" : [format %.3f $setup]}]
    set hold [expr {$hold eq "" ? "no path" : [format %.3f $hold]}]
    puts $table [format "   * - %s\n     - %.3f\n     - %.3f\n     - %.3f\n     - %s\n     - %s" \
        $group $offset $bought $cost $setup $hold]
}
close $table
puts "check_clocks: offsets table in $::env(OFFSETS_TABLE)"

puts "clock check: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"
if {$failed} {
    exit 1
}
