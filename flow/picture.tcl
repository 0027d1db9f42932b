# Picture of the routed design: cells, SRAMs and signal wires, without the
# supply grid, fill and decap

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(FINAL_DEF)

proc draw_layout {} {
    set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -resolution [expr {$die_width / 640.0}] $::env(PICTURE)
}

gui::show draw_layout false
