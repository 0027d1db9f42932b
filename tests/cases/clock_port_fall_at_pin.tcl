# Faulty tree for the clock check: one falling-edge HDMI port register of
# input 1 clocked straight from the rx1_clk pin, ahead of its tree

set case_root [[[ord::get_db_block] findBTerm rx1_clk] getNet]
foreach pin [all_registers -fall_clock rx1_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_rx1.port_fall_ch* [get_full_name $cell]]} {
        set case_pin [[sta::sta_to_db_inst $cell] findITerm [get_name $pin]]
        $case_pin disconnect
        $case_pin connect $case_root
        puts "case: [get_full_name $pin] on the rx1_clk pin"
        break
    }
}
