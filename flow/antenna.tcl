# Antenna diodes on the detailed routes of 5_2_droute.odb (5_route.odb)
#
# Fill and decaps stand in the rows during detailed routing. A diode needs a free site beside the
# gate it protects; with the rows full, legalization moved routed neighbours, up to 500 sites away
# (route run 1). So the fill, and the decaps beside the violating gates, come out, and the diodes
# take free sites. Every detailed route of this routed design runs the router's passes over the whole die
# (one to two hours), so the diodes' own wires are left to the ECO stage's detailed route, which
# routes them together with its edits, and fill goes in there, last.

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/5_2_droute.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports
set_routing_layers -signal met1-met4 -clock met3-met4
read_guides $flow_dir/5_route.guide

# Decaps have only supply pins, so taking them out touches no signal route. Only those beside the
# gates of violating nets come out (reroute.tcl), so that pin access elsewhere stays as routed.
source [file dirname [info script]]/reroute.tcl
remove_fillers
set report $flow_dir/reports/5_2_droute_antennas.rpt
set before [check_antennas -report_file $report]
set handle [open $report]
set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+} [read $handle]]
close $handle
set removed 0
set freed 0
foreach {- name} $pins {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "antenna report names no instance: $name" }
    incr removed [free_room $inst 10]
    incr freed
}
puts "antenna: $before nets with antenna violations after detailed route, $removed decaps removed beside $freed gate pins"

# On detailed routes the repair takes one iteration (GRT-0121).
if {$before > 0} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}
set diodes [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
check_placement
global_connect
puts "antenna: $diodes diodes in the design, their new wires left to the ECO stage"
report_design_area
write_db $flow_dir/5_route.odb
