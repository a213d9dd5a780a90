# Setup endpoints at ss on one database, with global route estimates or an extraction, for comparing the two
# (scripts/path_compare.py). PATHS_DB is the database; PATHS_PARASITICS is "groute" (the route stage's
# estimate_parasitics -global_routing, with the layers of route_layers.tcl) or "extract" (the kit's max rules, as
# flow/finish.tcl applies them at ss). For groute, PATHS_C_SCALE and PATHS_R_SCALE (default 1) multiply the
# platform's capacitance and resistance of li1 to met5, and PATHS_C_SCALE_12 and PATHS_C_SCALE_34 override the
# capacitance scale of met1 and met2, or of met3 and met4. Writes PATHS_OUT.paths (one line an endpoint, the 200
# worst of each path group: slack, data arrival, required time, capture clock delay) and PATHS_OUT.rpt.

source [file dirname [info script]]/../flow/setup.tcl
load_design $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints
set mode $::env(PATHS_PARASITICS)
if {$mode eq "groute"} {
    source [file dirname [info script]]/../flow/route_layers.tcl
    set scale [expr {[info exists ::env(PATHS_C_SCALE)] ? $::env(PATHS_C_SCALE) : 1.0}]
    set r_scale [expr {[info exists ::env(PATHS_R_SCALE)] ? $::env(PATHS_R_SCALE) : 1.0}]
    # the platform's values (setRC.tcl), in pF and kohm a micron
    foreach {layer c r} {li1 1.499e-04 7.176e-02 met1 1.72375e-04 8.929e-04 met2 1.36233e-04 8.929e-04
                         met3 2.14962e-04 1.567e-04 met4 1.48128e-04 1.567e-04 met5 1.54087e-04 1.781e-05} {
        set c_scale $scale
        if {$layer in {met1 met2} && [info exists ::env(PATHS_C_SCALE_12)]} { set c_scale $::env(PATHS_C_SCALE_12) }
        if {$layer in {met3 met4} && [info exists ::env(PATHS_C_SCALE_34)]} { set c_scale $::env(PATHS_C_SCALE_34) }
        set_layer_rc -layer $layer -capacitance [expr {$c * $c_scale}] -resistance [expr {$r * $r_scale}]
    }
    estimate_parasitics -global_routing
} elseif {$mode eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $::env(PATHS_OUT).spef
    read_spef -corner ss $::env(PATHS_OUT).spef
} else {
    error "PATHS_PARASITICS must be groute or extract, not '$mode'"
}
set out [open $::env(PATHS_OUT).paths w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -scenes ss] {
    puts $out [format "EP %s slack %.3f arrival %.3f required %.3f capture %.3f" [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end target_clk_delay]]]
}
close $out
set corner [sta::find_scene ss]
puts [format "paths: %s, ss setup WNS %.3f ns TNS %.3f ns" $mode \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(PATHS_OUT).rpt
