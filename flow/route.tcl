# Global route, repair on its parasitics and antennas, up to the check that allows detailed routing

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports

# The setup margin covers part of what the extraction of the detailed routes adds to the global
# routes' estimates. Hold is repaired with the SDC's uncertainty and 0.05 ns more. The port registers
# would want more: their input paths have 0 ns of minimum input delay against the mean clock
# arrival at the port registers, so the change that extraction makes to a register's own arrival
# goes straight into its hold. But 0.1 or 0.2 ns more there raises the repair's buffers from 128 to
# 925 or 2,118, and the global routes overflow: with 0.2 ns, mostly at the west edge beside the port
# registers. A 0.2 ns margin everywhere puts about 11,000 buffers in (GRT-0232).
set hold_margin 0.05

source [file dirname [info script]]/route_layers.tcl

# global route
file delete -force $flow_dir/reports/5_route_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $flow_dir/reports/5_route_congestion.rpt

# Antenna diodes go in against the global routes, with a 30% margin on the ratios. They load the
# long nets (0.3 ns of setup on the frozen netlist), so they go in ahead of the timing repair, which
# then sees their load. Each iteration ends in an incremental global route of about the same time
# whatever the number of nets (FastRoute's maze routing and overflow counts): with jumpers about 30
# minutes, with diodes only about 16. Two diode-only iterations take the global routes' violations
# from about 2,950 nets to about 1,160 found by the second; what is left is found on the detailed
# routes, where the route stage's own antenna rounds mend it with the detailed router's state.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -diode_only
check_placement -verbose

# A repair on global route parasitics legalizes its new cells itself, with the default search, and a
# wire buffer that it puts over a macro lies beyond that search (DPL-0036). Such a step is caught: the
# cells are legalized over the wider window, the changed nets routed again, and the step repeated on
# the new routes, up to three times.
proc repair_step {script} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {uplevel #0 $script} message]} return
        if {![string match *DPL-0036* $message] || $attempt == 3} { error $message }
        puts "repair: '$script' stopped ($message), legalizing over 2,000 sites and 300 rows and repeating it"
        detailed_placement -max_displacement {2000 300}
        foreach step {-start_incremental -end_incremental} {
            if {[catch {global_route $step -allow_congestion} message]} { puts "repair: global_route $step: $message" }
        }
        estimate_parasitics -global_routing
    }
}

proc repair_round {} {
    estimate_parasitics -global_routing
    repair_step repair_design
    repair_step {repair_timing -setup -setup_margin 0.3 -repair_tns 100}
    # Hold is repaired on placement estimates. On global route parasitics every buffer the repair
    # puts in starts an incremental global route that counts the overflow of the whole grid. Hold
    # paths are short and their buffers stand beside the capture pins, so the estimates serve them,
    # and the next setup repair and the check below read the buffers on the global routes. The
    # incremental route is open during the repair, so that the router records the nets it makes.
    estimate_parasitics -placement
    global_route -start_incremental -allow_congestion
    set hold "repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations"
    if {[catch {uplevel #0 $hold} message]} {
        if {![string match *DPL-0036* $message]} { error $message }
        puts "repair: hold repair stopped ($message), legalizing over 2,000 sites and 300 rows and repeating it"
        detailed_placement -max_displacement {2000 300}
        uplevel #0 $hold
    }
    legalize
    # Overflow left here is read by the check below, after the next repair and the last route.
    global_route -end_incremental -allow_congestion
    check_placement -verbose
}

# timing repair on global route parasitics, with the diodes in
repair_round

# The macros block met1 to met4, so a net whose pins lie on either side of a macro tier is routed
# round it, and the legalization and incremental route after a repair can move such a net round a
# tier's end, with a long wire on a small driver. The repair therefore runs once more on the new
# routes.
repair_round

# The last incremental route gives the congestion figure that decides on detailed routing.
global_route -start_incremental
tee -variable congestion { global_route -end_incremental -allow_congestion -verbose }
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $congestion -> - - overflow]} {
    error "no congestion report from the global router"
}
write_guides $flow_dir/5_route.guide

# Detailed routing starts only without overflow and with timing nearly met at both corners.
estimate_parasitics -global_routing
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]
set hold_slack [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
set hold_total [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss min]] + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]}]
set summary [format "global route: overflow %d, setup WNS %.3f ns TNS %.3f ns at ss, hold WNS %.3f ns TNS %.3f ns" \
    $overflow $setup_slack $setup_total $hold_slack $hold_total]
puts $summary
set report $flow_dir/reports/groute_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
set setup_limit $::env(ROUTE_MIN_SETUP_SLACK)
set hold_limit $::env(ROUTE_MIN_HOLD_SLACK)
set overflow_limit $::env(ROUTE_MAX_OVERFLOW)
write_db $flow_dir/5_1_grt.odb
if {$overflow > $overflow_limit || $setup_slack < $setup_limit || $hold_slack < $hold_limit} {
    puts "not routed: $summary, against limits of $setup_limit ns setup, $hold_limit ns hold and $overflow_limit overflow"
    exit 1
}
