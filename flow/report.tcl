# Timing and size reports
# With two corners loaded, setup is reported at the slow one and hold at
# the fast one.

if {[llength [sta::scenes]] > 1} {
    set setup_scene {-scene slow}
    set hold_scene {-scene fast}
} else {
    set setup_scene {}
    set hold_scene {}
}

# Worst endpoint of every path group
report_checks -path_delay max {*}$setup_scene -group_path_count 1 -format end
report_checks -path_delay min {*}$hold_scene -group_path_count 1 -format end

# Worst setup path of each clock, and of the resets
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    puts "Report: worst setup path of $group"
    report_checks -path_delay max {*}$setup_scene -group_path_count 1 -path_group $group -fields {slew cap fanout} -digits 3
}

# Worst and total negative slack of each path group, one line each
proc group_slacks {delay scene} {
    set listing $::env(REPORTS)/endpoints.txt
    report_checks -path_delay $delay {*}$scene -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3 > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    file delete $listing
    set slacks [dict create]
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^m(?:ax|in)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set slacks $group [list "" 0.0]
        } elseif {$group ne "" && [regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)( \((MET|VIOLATED)\))?$} $line -> required actual slack]} {
            lassign [dict get $slacks $group] worst total
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            dict set slacks $group [list $worst $total]
        }
    }
    return $slacks
}
set setup_slacks [group_slacks max $setup_scene]
set hold_slacks [group_slacks min $hold_scene]
foreach group [lsort -unique [concat [dict keys $setup_slacks] [dict keys $hold_slacks]]] {
    lassign [expr {[dict exists $setup_slacks $group] ? [dict get $setup_slacks $group] : {- 0.0}}] setup_worst setup_total
    lassign [expr {[dict exists $hold_slacks $group] ? [dict get $hold_slacks $group] : {- 0.0}}] hold_worst hold_total
    puts [format "Slack: %-14s setup %7s ns, total %9.3f ns; hold %7s ns, total %9.3f ns" \
        $group $setup_worst $setup_total $hold_worst $hold_total]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
