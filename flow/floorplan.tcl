# Floorplan: outline from the synthesized area, SRAM tiers against the east edge, pins by interface, taps

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Starting utilization counts every instance of the netlist, standard cells and macros, over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# The outline was fixed at RTL freeze: 46% starting utilization of the frozen netlist, 1.5 to 1,
# long west to east, on the row and site grid. Later RTL changes keep it. The margin outside the
# core keeps routing room beside the macros, which sit flush with the core edge.
set site_width 0.46
set row_height 2.72
set core_width [expr {6681 * $site_width}]
set core_height [expr {753 * $row_height}]
set margin_x [expr {33 * $site_width}]
set margin_y [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM macros by master and by the store that each wrapper serves: T0..T4, C0, C1 and L0..L2
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {(task|conn|list)_store\D*?(\d+)} $name -> store index]} { error "macro $name serves no known store" }
    dict set macros [string toupper [string index $store 0]]$index $inst
}
foreach label {L0 L1 L2 T4 C0 C1 T0 T1 T2 T3} {
    if {![dict exists $macros $label]} { error "no macro found for $label" }
}
if {[dict size $macros] != 10} { error "expected ten SRAM macros, found [dict size $macros]" }

# Global routing cells are 6.9 um (15 met2 tracks) from the die origin. A macro whose top edge lies
# 0.8 um above a cell boundary routed cleanly on this kit, so every tier's top is put there.
set gcell 6.9
set top_offset 0.8
proc top_on_grid {top direction} {
    set steps [expr {($top - $::top_offset) / $::gcell}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : $direction eq "up" ? ceil($steps - 1e-6) : round($steps)}]
    return [expr {$steps * $::gcell + $::top_offset}]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set list_height [expr {[[[dict get $macros L0] getMaster] getHeight] / double($dbu)}]
set context_height [expr {[[[dict get $macros T0] getMaster] getHeight] / double($dbu)}]

# Tiers: list store along the north edge, port 0 facing south into channel N; task store T4 and the
# connection store in the middle, facing south into channel S; T0..T3 along the south edge, mirrored
# to face north into channel S. Channel N carries the data path east, channel S the context bus.
set north_top [top_on_grid $core_top down]
set south_top [top_on_grid [expr {$core_bottom + $context_height}] up]
set channels [expr {$north_top - $list_height - $south_top - $context_height}]
set middle_top [top_on_grid [expr {$south_top + 3.0 / 7.0 * $channels + $context_height}] nearest]
set tiers [list \
    [list [expr {$north_top - $list_height}] R0 {L0 L1 L2}] \
    [list [expr {$middle_top - $context_height}] R0 {T4 C0 C1}] \
    [list [expr {$south_top - $context_height}] MX {T0 T1 T2 T3}]]

# Each tier ends at the east edge of the core, with 40 um between macros: 10 um of halo on each
# side for the port pins there, and between them a 20 um strip of rows for the buffers of the
# eastern macro's address pins, which lie on its west face.
set macro_gap 40.0
set halo 10.0
set track 0.92
foreach tier $tiers {
    lassign $tier y orientation labels
    set x $core_right
    foreach label [lreverse $labels] {
        set inst [dict get $macros $label]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [expr {floor(($x - $width) / $track) * $track}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macro %s %s at (%.2f, %.2f) %s" $label [$inst getName] $x $y $orientation]
        set x [expr {$x - $macro_gap}]
    }
}

# Channel edges, for pins and reports
set l0_box [[dict get $macros L0] getBBox]
set t4_box [[dict get $macros T4] getBBox]
set t0_box [[dict get $macros T0] getBBox]
set channel_n [list [expr {[$t4_box yMax] / double($dbu)}] [expr {[$l0_box yMin] / double($dbu)}]]
set channel_s [list [expr {[$t0_box yMax] / double($dbu)}] [expr {[$t4_box yMin] / double($dbu)}]]
set logic_east_north [expr {[$l0_box xMin] / double($dbu)}]
puts [format "channel N y %.1f..%.1f, channel S y %.1f..%.1f, logic region west of x %.1f at the north edge" \
    {*}$channel_n {*}$channel_s $logic_east_north]

# Rows are cut under each macro and its halo, and rows left shorter than 14 um get no tap, so they go too.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# pins by interface and edge
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
    if {![llength $names]} { error "no port matches $patterns" }
    return $names
}

# West edge, host side: read requests and read data at the height of channel N, where the walker
# and the data path sit; descriptors and status at the height of channel S, beside the intake;
# the clk_core root and its reset between them.
set west_n_low [expr {[lindex $channel_n 0] - 150.0}]
set west_s_high [expr {[lindex $channel_s 1] + 150.0}]
set_io_pin_constraint -pin_names [ports_of {rdreq_*}] -region left:[expr {$west_n_low + 330.0}]-[expr {$core_top}]
set_io_pin_constraint -pin_names [ports_of {rdat_*}] -region left:$west_n_low-[expr {$west_n_low + 320.0}]
set_io_pin_constraint -pin_names [ports_of {clk_core rst_core_n}] -region left:[expr {$west_s_high + 10.0}]-[expr {$west_n_low - 10.0}]
set_io_pin_constraint -pin_names [ports_of {desc_*}] -region left:[expr {$west_s_high - 340.0}]-$west_s_high
set_io_pin_constraint -pin_names [ports_of {sts_*}] -region left:$core_bottom-[expr {$west_s_high - 350.0}]

# North edge: R2Ts, window updates, clk_rx and its reset over the north side of the logic region
set north_span [expr {$logic_east_north - $halo - $core_left}]
set_io_pin_constraint -pin_names [ports_of {rx_r2t_* rx_win_* clk_rx rst_rx_n}] \
    -region top:[expr {$core_left + 0.1 * $north_span}]-[expr {$core_left + 0.9 * $north_span}]

# East edge: the PDU stream leaves from channel N
set_io_pin_constraint -pin_names [ports_of {pdu_*}] -region right:[expr {[lindex $channel_n 0] + 30.0}]-[expr {[lindex $channel_n 1] - 30.0}]

# South edge: test ports near the west corner
set_io_pin_constraint -pin_names [ports_of {test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$core_left + 40.0}]-[expr {$core_left + 140.0}]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 1

write_db $flow_dir/2_1_floorplan.odb
