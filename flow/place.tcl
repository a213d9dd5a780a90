# Port buffers, electrical repair and detailed placement, with the placed timing at the slow corner

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/3_1_gplace.odb
read_constraints
estimate_parasitics -placement

# Every port that switches gets its own buffer. The test pins are held by case analysis, which
# buffer_ports skips, so theirs go in by name, at the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set block [ord::get_db_block]
foreach port {test_mode scan_en} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {[$box yMax] + 2000}]]]
    set net [[[$block findBTerm $port] getNet] getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $net] -location $location \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

source [file dirname [info script]]/sram_pins.tcl
free_sram_pin_buffers

# global_connect skips cells marked do not touch (ODB-0383), so the SRAM pin inverters get their
# supplies here, as the grid's connection rules give them, with the mark lifted while they connect.
set supplies [dict create VPWR [$block findNet VPWR] VPB [$block findNet VPWR] VGND [$block findNet VGND] VNB [$block findNet VGND]]
foreach name [sram_pin_cells] {
    set inst [$block findInst $name]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin net} $supplies {
        if {$net eq "NULL"} { error "no supply net for $pin" }
        [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch $fixed
}
source [file dirname [info script]]/sram_capture.tcl
estimate_parasitics -placement
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
fix_sram_pin_buffers
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/3_place.odb

# placed timing at ss, 1.60 V, 100 C
estimate_parasitics -placement
file mkdir $flow_dir/reports
set report $flow_dir/reports/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 3 >> $report
report_design_area
puts [format "placed: worst setup slack %.3f ns, total negative slack %.3f ns at ss" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
