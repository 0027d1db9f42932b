# Port arcs of the hand-off views against the port budgets, one corner

foreach name {TECH_LEF SC_LEF VIEWS_DIR VIEW_CORNER VIEW_CELL_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff-test: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
set model_lib $::env(VIEWS_DIR)/kalij_bridge_func_$corner.lib
foreach file [list $::env(VIEWS_DIR)/kalij_bridge.lef $model_lib] {
    if {![file readable $file]} {
        error "handoff-test: no view $file"
    }
}

# Views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_DIR)/kalij_bridge.lef
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $model_lib
read_verilog tests/handoff/kalij_bridge_top.v
link_design kalij_bridge_top
if {[[ord::get_db] findMaster kalij_bridge] eq "NULL"} {
    error "handoff-test: the LEF has no kalij_bridge"
}
read_sdc tests/handoff/budgets.sdc

set missing 0
set missed 0
set arcs 0

# Worst slack of each arc kind: {slack port} by "group check"
proc record {group check port paths} {
    if {[llength $paths] == 0} {
        puts "FAIL missing $check arc: $port ($group)"
        incr ::missing
        return
    }
    incr ::arcs
    set slack [get_property [lindex $paths 0] slack]
    if {![info exists ::worst($group,$check)] || $slack < [lindex $::worst($group,$check) 0]} {
        set ::worst($group,$check) [list $slack $port]
    }
}

# HDMI inputs: setup and hold at the block's pins
foreach {group clock} {hdmi0 rx0_clk hdmi1 rx1_clk} {
    foreach port [get_ports ${group}_*] {
        set name [get_full_name $port]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from $port -path_delay $delay]
            set paths [lmap path $paths {
                expr {[get_full_name [get_property $path endpoint_clock]] eq $clock ? $path : [continue]}
            }]
            record $group $check $name $paths
        }
    }
}

# eDP outputs: clock to output against the output delay
foreach port [get_ports edp_lane*] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks link_clk] -to $port -path_delay $delay]
        record edp $check $name $paths
    }
}

# Report
foreach group {hdmi0 hdmi1 edp} {
    foreach check {setup hold} {
        if {![info exists worst($group,$check)]} {
            puts "FAIL $corner $group $check: no arc"
            incr missing
            continue
        }
        lassign $worst($group,$check) slack port
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        if {$slack < 0} {
            incr missed
        }
        puts [format "%s %s %s %s: worst slack %.3f ns at %s" $verdict $corner $group $check $slack $port]
    }
}
foreach {group check port} {hdmi0 setup hdmi0_ch0_data[0] edp hold edp_lane0_data[0]} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$group eq "edp"} {
        report_checks -to [get_ports $port] -path_delay $delay -format full_clock -digits 3
    } else {
        report_checks -from [get_ports $port] -path_delay $delay -format full_clock -digits 3
    }
}
puts "handoff-test $corner: $arcs arcs, $missing missing, $missed over budget"
if {$missing || $missed} {
    exit 1
}
