# Fill and detailed route on the global routes of 5_1_grt.odb (5_2_droute.odb)

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports
set_routing_layers -signal met1-met4 -clock met3-met4
read_guides $flow_dir/5_route.guide

# Fill goes in ahead of the detailed router, so that no decap lands next to a finished wire.
# Fill may abut the tie cells, whose padding only keeps logic away, so the padding is cleared.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set approved [split [string trim [read [open $::env(CELLS_DIR)/approved.txt]]] \n]
set fillers [lsort -decreasing -dictionary [lsearch -all -inline -regexp $approved {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}]]
if {"sky130_fd_sc_hd__fill_1" ni $fillers} { error "no one-site filler on the approved list: [join $fillers]" }
filler_placement $fillers
check_placement
global_connect

# detailed route; antenna.tcl repairs the antenna rules on this database
set drc_report $flow_dir/reports/5_route_drc.rpt
tee -variable routing "detailed_route -output_drc $drc_report -verbose 1"
write_db $flow_dir/5_2_droute.odb

set counts [regexp -all -inline -line {Number of violations = (\d+)} $routing]
if {![llength $counts]} { error "no violation count from the detailed router" }
set antennas [check_antennas -report_file $flow_dir/reports/5_2_droute_antennas.rpt]
puts "detailed route: [lindex $counts end] violations, $antennas nets with antenna violations"
