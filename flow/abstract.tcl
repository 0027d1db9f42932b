# Abstract, netlists and typical parasitics of the routed block

foreach name {FINAL_DB HANDOFF RC_NOM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abstract: $name is not set"
    }
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set handoff $::env(HANDOFF)

# Abstract
# Every layer that the block uses is blocked over the whole outline. Met5
# carries only the supply straps, whose outlines are listed here so that the
# abstract can block them alone and leave the chip room between them.
write_abstract_lef -bloat_occupied_layers $handoff/abstract.lef

set straps [open $handoff/met5_straps.txt w]
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                continue
            }
            puts $straps "$net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        }
    }
}
close $straps

# Netlists
# Without supply pins, the physical cells are left out as in the final
# netlist. With them, every cell stays, taps and decap included.
set physical_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master] && $master ni $physical_cells} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells $handoff/$::env(DESIGN).v
write_verilog -include_pwr_gnd $handoff/$::env(DESIGN)_power.v

# Typical parasitics
extract_parasitics -ext_model_file $::env(RC_NOM)
write_spef $handoff/$::env(DESIGN)_tt_025C_1v80.spef
