# Final database, DEF and netlist, with the timing on extracted parasitics at ss and ff

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/5_route.odb
set ::clock_tree_built 1
read_constraints

global_connect
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Fill and tap cells have no Liberty view and no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# The kit's extraction rules, max at ss and min at ff. The database is written first, since
# extraction drops the router's patches.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss max ff min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/6_final_$corner.spef
    read_spef -corner $corner $flow_dir/6_final_$corner.spef
}

file mkdir $flow_dir/reports
set report $flow_dir/reports/final_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_clock_skew -scenes ss >> $report
report_clock_skew -hold -scenes ff >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach scene {ss ff} {
    set corner [sta::find_scene $scene]
    puts [format "final: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
