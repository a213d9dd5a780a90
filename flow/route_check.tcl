# Global route of the repaired placement from the start, and the check that allows detailed routing
# (5_1_grt.odb and its guides)
#
# The repairs of route.tcl route their changes incrementally, and the incremental router keeps the
# routes of the nets it does not touch. The repaired placement is therefore routed here again by the
# full router, with its congestion iterations over every net, so that the check reads the best
# routes the router finds for the placement as it stands; the antenna diodes of the route stage stay
# in place, and what antenna violations the new routes leave is found and mended on the detailed
# routes.

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/5_0_repair.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports
source [file dirname [info script]]/route_layers.tcl

file delete -force $flow_dir/reports/5_1_grt_congestion.rpt
tee -variable congestion "global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $flow_dir/reports/5_1_grt_congestion.rpt"
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion]
if {![llength $totals]} { error "no congestion report from the global router" }
set overflow [lindex $totals end]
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
