# Floorplan: outline, scan flops, SRAM banks, pins, taps and power grid

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site [[lindex [[$db findLib sky130_fd_sc_hd] getSites] 0] getName]
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Each flop becomes the scan flop of the same kind and size.
proc scan_twin {name} {
    if {[regsub {__(e?df[a-z]+_[0-9]+)$} $name {__s\1} twin]} {
        return $twin
    }
    return ""
}

# Cell area after scan
set sram_area 0.0
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend srams $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Floorplan: %.0f um2 of cells after scan, %.0f um2 in %d SRAMs" $cell_area $sram_area [llength $srams]]

# Outline
# Tree, repair and hold buffers add about 15% to the cells, and taps stand
# in every row outside the SRAMs, so the core is sized for 55% once they are in.
set target_utilization 0.55
set growth 1.15
set aspect_ratio 1.4
set tap_distance 14.0
set tap_share [expr {[microns [$tap_master getWidth]] / (2 * $tap_distance)}]
set core_area [expr {($sram_area * (1 - $tap_share) + $growth * $cell_area) / ($target_utilization - $tap_share)}]
set core_width [expr {sqrt($aspect_ratio * $core_area)}]
set core_height [expr {$core_area / $core_width}]

# SRAM banks
# Four banks are rows of three macros. Rows alternate R0 and MX, so the read
# faces of banks 0 and 1 and of banks 2 and 3 share a channel, and so do the
# write faces of banks 1 and 2. Bank 0 and bank 3 each keep a write channel of
# their own, bank 3 below the north core edge.
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_gap 60.0
set row_end 60.0
set bank_count 4
set column_count 3

# Channel heights follow the wires that run along them: a read channel
# carries the read words of its two banks toward the east strip, a write
# channel the write word and each bank's address and controls. We count on
# 70% of the met3 tracks and 20% of the met1 tracks for them.
set word_bits 96
set port_controls 11
set met1_pitch [microns [[$tech findLayer met1] getPitch]]
set met3_pitch [microns [[$tech findLayer met3] getPitch]]
set tracks_per_micron [expr {0.7 / $met3_pitch + 0.2 / $met1_pitch}]
set read_channel [expr {(2 * $word_bits + 2 * $port_controls) / $tracks_per_micron}]
set inner_write_channel [expr {($word_bits + 2 * $port_controls) / $tracks_per_micron}]
set outer_write_channel [expr {($word_bits + $port_controls) / $tracks_per_micron}]
set channels [list $outer_write_channel $read_channel $inner_write_channel $read_channel $outer_write_channel]
set stack_height [expr {$bank_count * $sram_height + [tcl::mathop::+ {*}$channels]}]
set array_width [expr {$column_count * $sram_width + ($column_count - 1) * $sram_gap + 2 * $row_end}]
puts [format "Floorplan: channels %.1f %.1f %.1f um, SRAM stack %.1f um high, array %.1f um wide" \
    $outer_write_channel $read_channel $inner_write_channel $stack_height $array_width]

# A small netlist still needs room for the SRAM stack and a south strip.
set least_south 100.0
if {$core_height < $stack_height + $least_south} {
    puts "Floorplan: the outline is set by the SRAM stack, not by the cell area"
    set core_height [expr {$stack_height + $least_south}]
    set core_width [expr {$aspect_ratio * $core_height}]
}

set site_width [microns [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]]
set row_height [microns [[$db findMaster sky130_fd_sc_hd__fill_1] getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
puts [format "Floorplan: the cells ask for a core of %.2f x %.2f um" $core_width $core_height]

# Frozen outline
# The outline of release 1.0 is kept, so that the chip's floorplan does not
# move with the netlist. The utilization check of the placed design tells
# when the cells no longer fit it.
set die_width 3453.68
set die_height 2475.20
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts [format "Floorplan: core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Strips around the array
# The west strip holds sideband, configuration, sequencer, HDMI receive 0
# and the pixel pipe; the east strip holds bank select, panel timing, the
# link FIFO and the eDP transmitter. They share the width left of the array
# as their registers share the netlist.
set strip_of {
    u_rx0* west u_sideband* west u_config* west u_sequencer* west u_compare* west
    u_lock* west u_select* west u_upsampler* west u_matrix* west u_dither* west
    u_packer* west u_gate_pipe* west u_core_reset* west
    u_panel* east u_link_fifo* east u_tx* east u_gate_tx* east u_link_reset* east
    u_mode_sync* east u_msa_sync* east u_sdp_sync* east u_gate_read* east
}
set registers [dict create west 0 east 0]
foreach inst [$block getInsts] {
    if {![string match "sky130_fd_sc_hd__*df*" [[$inst getMaster] getName]]} {
        continue
    }
    set unit [lindex [split [$inst getName] "."] 0]
    foreach {pattern strip} $strip_of {
        if {[string match $pattern $unit]} {
            dict incr registers $strip
            break
        }
    }
}
set west_registers [dict get $registers west]
set east_registers [dict get $registers east]
if {$west_registers + $east_registers == 0} {
    set west_registers 1
    set east_registers 1
}
set free_width [expr {$core_width - $array_width}]
set west_width [expr {$free_width * $west_registers / double($west_registers + $east_registers)}]
set west_width [expr {round($west_width / $site_width) * $site_width}]
puts [format "Floorplan: %d west and %d east registers, west strip %.1f um, east strip %.1f um" \
    $west_registers $east_registers $west_width [expr {$free_width - $west_width}]]

# Macro places
# Banks are filled in name order, which the RTL gives as bank, then column.
# Each top edge sits 0.8 um above a multiple of 6.9 um, where this SRAM's
# pins route on sky130hd, and the channels grow by what that takes.
set core_left [expr {$margin_x}]
set core_top [expr {$margin_y + $core_height}]
set srams [lmap pair [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $pair 1}]
set grid_pitch 6.9
set grid_offset 0.8
set bank_bottoms {}
set array_start [expr {ceil(($core_left + $west_width + $row_end) / $site_width) * $site_width}]
set column_pitch [expr {ceil(($sram_width + $sram_gap) / $site_width) * $site_width}]
set channel_top $core_top
for {set bank [expr {$bank_count - 1}]} {$bank >= 0} {incr bank -1} {
    set top [expr {$channel_top - [lindex $channels [expr {$bank + 1}]]}]
    set top [expr {floor(($top - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
    set bottom [expr {$top - $sram_height}]
    set orientation [expr {$bank % 2 ? "MX" : "R0"}]
    for {set column 0} {$column < $column_count} {incr column} {
        set inst [lindex $srams [expr {$bank * $column_count + $column}]]
        set x [expr {$array_start + $column * $column_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "Floorplan: bank %d column %d %s at %.3f %.3f %s" $bank $column [$inst getName] $x $bottom $orientation]
    }
    lappend bank_bottoms $bottom
    set channel_top $bottom
}
set array_left [expr {$core_left + $west_width}]
set south_height [expr {$channel_top - [lindex $channels 0] - $margin_y}]
puts [format "Floorplan: south strip %.1f um high" $south_height]

# Channel density
# The channels and the gaps between macros carry the SRAM wiring and hold
# the registers beside each macro, so global placement may fill them to 25%
# only. Placement removes these limits after global placement.
set channel_density 25
set array_end [expr {$array_start + ($column_count - 1) * $column_pitch + $sram_width}]
set channel_boxes {}
set below [expr {[lindex $bank_bottoms end] - [lindex $channels 0]}]
foreach bottom [lreverse $bank_bottoms] {
    lappend channel_boxes [list $array_start $below $array_end $bottom]
    for {set column 1} {$column < $column_count} {incr column} {
        set gap_left [expr {$array_start + ($column - 1) * $column_pitch + $sram_width}]
        lappend channel_boxes [list $gap_left $bottom [expr {$gap_left + $column_pitch - $sram_width}] [expr {$bottom + $sram_height}]]
    }
    set below [expr {$bottom + $sram_height}]
}
lappend channel_boxes [list $array_start $below $array_end $core_top]
foreach box $channel_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $channel_density
}

# Pins
source $::env(FLOW_DIR)/pins.tcl

# Unit regions
# Global placement spreads the transmitter over the east strip and the
# south-east corner, and the configuration registers, which feed every unit,
# over the west strip. Both are held to their part of a strip while it runs.
# The receivers and the pixel pipe settle beside their pins and the array
# without help, and holding them to strips as well gave longer wires than no
# regions at all. Placement removes the regions before legalization, so
# tree, repair and hold buffers are never kept out of them.
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set east_left [expr {$array_end + $row_end}]

proc is_clock_gate {inst} {
    string match *sdlclkp* [[$inst getMaster] getName]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Registers below a clock pin, traced through local and root gates. A
# root gate, the only gate with an enable flop in its own unit, ends the
# trace where stop_at_roots is set, and the enable flops are left out.
proc clock_registers {clock {stop_at_roots 0}} {
    set found [dict create]
    set todo [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set unit [lindex [split [$inst getName] "."] 0]
            set root [expr {[llength [get_cells -quiet $unit.enable_q*]] > 0}]
            if {$root && ($stop_at_roots || ![is_clock_gate $inst])} continue
            if {[is_clock_gate $inst]} {
                lappend todo [[$inst findITerm GCLK] getNet]
            }
            dict set found [$inst getName] $inst
        }
    }
    return $found
}

proc region_area {cells} {
    set area 0.0
    dict for {name inst} $cells {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

# Control region
# It holds the control units and every other register on the ungated
# branch of core_clk, so that the branch ends there, but for input 1's
# crossings below. The root-gate enable flops stay at the root. The region
# spans the west strip under the sideband pins and is sized for 30% cell
# density: release 1.2's region of the control units alone reached 25% and
# routed without overflow, and it now takes the ungated registers of the
# other units as well.
set control_units {u_sideband u_config u_sequencer u_lock u_compare0 u_compare1}
set control_density 0.30
set control_cells [clock_registers core_clk 1]
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] "."] 0] in $control_units} {
        dict set control_cells [$inst getName] $inst
    }
}

# Receive region of input 1
# The rx1 pins lie on the south edge, 1.7 mm below the control region. With
# the core stages of input 1's crossings in that region, the receiver's
# window, packet and crossing registers followed them north, and the rx1
# tree reached 3.4 ns. Both stages of these crossings and the window
# control stand in the south-west corner instead, beside the receiver, at
# the control region's density. Their core stages hang on a tap of the
# ungated branch, whose arm passes the corner on its way to the west riser.
set receive_units {u_rx1_cfg_fifo u_rx1_timing_sync u_rx1_frame_sync u_rx1_error_sync u_rx1_miss_sync
    u_rx1_overflow_sync u_rx1_reset_seen}
set receive_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex [split $name "."] 0] in $receive_units || [string match u_rx1.u_window.* $name]} {
        dict set receive_cells $name $inst
        dict unset control_cells $name
    }
}
set receive_height [expr {ceil([region_area $receive_cells] / ($control_density * $west_width) / $row_height) * $row_height}]
puts [format "Floorplan: receive region %d cells, %.0f um2, %.1f x %.1f um" \
    [dict size $receive_cells] [region_area $receive_cells] $west_width $receive_height]

set control_area [region_area $control_cells]
set control_height [expr {ceil($control_area / ($control_density * $west_width) / $row_height) * $row_height}]
puts [format "Floorplan: control region %d cells, %.0f um2, %.1f x %.1f um" \
    [dict size $control_cells] $control_area $west_width $control_height]

# Transmit region
# The transmitter, the link FIFO and every other register on link_clk, so
# that the far stages of the link crossings stand with the transmitter and
# the crossings, not the link tree, span the die. It lies beside the eDP
# pins and reaches up to the read channel of banks 2 and 3, along which the
# crossings from the control region arrive. Ending at 70% of the core
# height, as in release 1.2, it let the 192-bit stream attributes descend
# through a column gap of the array in a trial layout, which overflowed.
set transmit_top [lindex $bank_bottoms 0]
set transmit_cells [dict create]
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] "."] 0] in {u_tx u_link_fifo}} {
        dict set transmit_cells [$inst getName] $inst
    }
}
set transmit_cells [dict merge $transmit_cells [clock_registers link_clk]]

set unit_regions [list \
    control [list $core_left [expr {$core_top - $control_height}] $array_left $core_top] $control_cells \
    transmit [list $east_left [expr {$core_bottom + 0.20 * $core_height}] $core_right $transmit_top] $transmit_cells \
    receive1 [list $core_left $core_bottom $array_left [expr {$core_bottom + $receive_height}]] $receive_cells]

# A cell joins the first region that claims it.
set claimed [dict create]
foreach {region box cells} $unit_regions {
    set fence [odb::dbRegion_create $block $region]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $fence $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $fence $region]
    set count 0
    dict for {name inst} $cells {
        if {[dict exists $claimed $name]} continue
        dict set claimed $name 1
        $group addInst $inst
        incr count
    }
    puts "Floorplan: $count cells in region $region"
}

# Taps
# Rows stop 5 um short of each SRAM, which leaves its pins free.
set sram_halo 5.0
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Power grid
source $::env(FLOW_DIR)/power.tcl

write_db $::env(FLOORPLAN_DB)
