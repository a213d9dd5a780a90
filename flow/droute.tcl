# Detailed route, antenna repair on the detailed routes, and fill (5_route.odb)
#
# One session: the global routes come with 5_1_grt.odb, the detailed router routes every net, and
# the diodes that the antenna check calls for are put in and routed by the same router, which keeps
# its state and so routes only what changed. Fill goes in last, into every site left free, so the
# diodes find free sites beside their gates and no row is left with a gap.

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports
set_routing_layers -signal met1-met4 -clock met3-met4
if {![grt::have_routes]} { error "5_1_grt.odb holds no global routes" }

proc route_detail {} {
    tee -variable routing "detailed_route -output_drc $::flow_dir/reports/5_route_drc.rpt -verbose 1"
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $routing]
    if {![llength $counts]} { error "no violation count from the detailed router" }
    return [lindex $counts end]
}

set violations [route_detail]
set antennas [check_antennas -report_file $flow_dir/reports/5_route_antennas_0.rpt]
puts "detailed route: $violations violations, $antennas nets with antenna violations"
# a record of the first detailed route, for inspection; no stage reads it
write_db $flow_dir/5_2_droute.odb

# Diodes on the detailed routes, with the margin of the route stage, and their wires, up to three
# rounds; a round takes one repair iteration on detailed routes (GRT-0121).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    # A diode that finds no free site near its gate stops the repair's own legalization; it is then
    # placed over the wider window of the other stages (legalize in setup.tcl).
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30} message]} {
        if {![string match *DPL-0036* $message]} { error $message }
        puts "detailed route: antenna round $round: $message, legalizing over 2,000 sites and 300 rows"
        detailed_placement -max_displacement {2000 300}
    }
    check_placement
    set violations [route_detail]
    set antennas [check_antennas -report_file $flow_dir/reports/5_route_antennas_$round.rpt]
    puts "detailed route: antenna round $round, $violations violations, $antennas nets with antenna violations"
}
set diodes [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]

# Fill into every free site. Fill may abut the tie cells, whose padding only keeps logic away.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set approved [split [string trim [read [open $::env(CELLS_DIR)/approved.txt]]] \n]
set fillers [lsort -decreasing -dictionary [lsearch -all -inline -regexp $approved {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}]]
if {"sky130_fd_sc_hd__fill_1" ni $fillers} { error "no one-site filler on the approved list: [join $fillers]" }
filler_placement $fillers
check_placement
global_connect
report_design_area
write_db $flow_dir/5_route.odb
puts "detailed route: final $violations violations, $antennas nets with antenna violations, $diodes diodes in the design"
