# Power grid
# Cells and SRAMs share one supply pair. Rails on met1 follow the rows, met4
# straps run north to south and met5 straps east to west, out to the die
# edges, where the chip feeds them. Over the SRAMs the met5 straps join the
# macros' own met4 rings.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Feed points
# The chip feeds the block at the east and west ends of the met5 straps
# only. Pin shapes that run the whole length of a strap would let the drop
# analysis feed it everywhere, so only the end shapes stay.
foreach net_name {VPWR VGND} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getDX] > [$box getDY] * 4} {
                odb::dbBox_destroy $box
            }
        }
    }
}
