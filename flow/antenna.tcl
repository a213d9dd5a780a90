# Antenna rounds on the detailed routes of 5_2_droute.odb, then fill (5_route.odb)
#
# Fill and decaps stand in the rows during detailed routing. A diode needs a free site beside the
# gate it protects; with the rows full, legalization moved routed cells and the router started
# again from about 36,000 violations. So the decaps and fill come out first, the diodes take free
# sites, only their nets are routed again, and fill goes back in last.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
load_design $flow_dir/5_2_droute.odb
set ::clock_tree_built 1
read_sdc $sdc_file
file mkdir $flow_dir/reports
set_routing_layers -signal met1-met4 -clock met3-met4
read_guides $flow_dir/5_route.guide

set approved [split [string trim [read [open $::env(CELLS_DIR)/approved.txt]]] \n]
set fillers [lsort -decreasing -dictionary [lsearch -all -inline -regexp $approved {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}]]
if {"sky130_fd_sc_hd__fill_1" ni $fillers} { error "no one-site filler on the approved list: [join $fillers]" }

# Decaps have only supply pins, so taking them out touches no signal route.
proc remove_fill_and_decaps {} {
    remove_fillers
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

set drc_report $flow_dir/reports/5_route_drc.rpt
set routing ""
set before [check_antennas]
puts "antenna: $before nets with antenna violations after detailed route"
# On detailed routes the repair takes one iteration a round (GRT-0121).
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    if {$round == 1} { puts "antenna: [remove_fill_and_decaps] decaps removed with the fill" }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    global_connect
    set routing [route_again $drc_report]
    puts "antenna: round $round done"
}

# Fill may abut the tie cells, whose padding only keeps logic away, so the padding stays cleared.
filler_placement $fillers
check_placement
global_connect
set antennas [check_antennas -report_file $flow_dir/reports/5_route_antennas.rpt]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $routing]
if {$routing eq ""} {
    set after "no round needed"
} elseif {[llength $counts]} {
    set after "[lindex $counts end] violations after the antenna rounds"
} else {
    error "no violation count from the detailed router"
}
puts "detailed route: $after, $antennas nets with antenna violations (from $before)"
report_design_area
write_db $flow_dir/5_route.odb
