# Global route with the congestion report and the routed timing estimate

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/3_place.odb
read_constraints

source [file dirname [info script]]/route_layers.tcl
file mkdir $flow_dir/reports
file delete -force $flow_dir/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $flow_dir/reports/congestion.rpt
write_db $flow_dir/3_groute.odb
write_guides $flow_dir/3_groute.guide

# congestion map
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1600.0}] \
    -display_option {Layers/* false} -display_option {Rows/* false} -display_option {Tracks/* false} \
    -display_option [list {Heat Maps/Routing Congestion} true] $flow_dir/groute_congestion.png

estimate_parasitics -global_routing
set report $flow_dir/reports/groute_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
puts [format "global route: worst setup slack %.3f ns, total negative slack %.3f ns at ss" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
