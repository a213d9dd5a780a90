# Global route, antenna diodes and timing repair on the global routes (5_0_repair.odb)

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
file mkdir $flow_dir/reports

# Clock pins of the registers that capture from an input port (reset, clock and static test ports
# aside; clock gates aside too, since a clock uncertainty on a gate's clock pin would reach every
# register behind the gate). Their hold margin covers what the extraction of the clock tree's wires
# moves a port register's clock arrival against the mean arrival that the port budgets count from.
proc port_capture_clock_pins {} {
    set skip {clk_core clk_rx rst_core_n rst_rx_n test_mode scan_en}
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skip} { lappend ports $port }
    }
    set clock_pin {}
    foreach pin [all_registers -clock_pins] {
        set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
        if {[string match *dlclkp* $master] || [string match sky130_sram* $master]} continue
        dict set clock_pin [get_full_name [$pin instance]] $pin
    }
    set pins {}
    foreach end [find_timing_paths -from $ports -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [[$end vertex] pin]
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pin $name]} { dict set pins $name [dict get $clock_pin $name] }
    }
    return [dict values $pins]
}

# The setup margin covers part of what the extraction of the detailed routes adds to the global
# routes' estimates. Hold is repaired with the SDC's uncertainty and 0.05 ns more everywhere, and
# 0.2 ns more at the registers that capture from the input ports. A register-to-register path shares
# most of its clock path between launch and capture, so the extraction of the clock wires moves its
# hold little; a port path has 0 ns of minimum input delay against the mean clock arrival at the
# port registers, and takes the whole change of its own register's arrival against that mean. A
# 0.2 ns margin everywhere puts a buffer at nearly every scan input (about 11,000), more than the
# global routes around them hold (GRT-0232).
set hold_margin 0.05
set port_hold_uncertainty [expr {0.05 + 0.2}]
set port_clock_pins [port_capture_clock_pins]
puts "repair: [llength $port_clock_pins] registers capture from the input ports"
if {[llength $port_clock_pins] < 500} { error "expected at least 500 port registers, found [llength $port_clock_pins]" }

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
    set_clock_uncertainty -hold $::port_hold_uncertainty $::port_clock_pins
    global_route -start_incremental -allow_congestion
    set hold "repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations"
    if {[catch {uplevel #0 $hold} message]} {
        if {![string match *DPL-0036* $message]} { error $message }
        puts "repair: hold repair stopped ($message), legalizing over 2,000 sites and 300 rows and repeating it"
        detailed_placement -max_displacement {2000 300}
        uplevel #0 $hold
    }
    unset_clock_uncertainty -hold $::port_clock_pins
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

# The repaired placement; route_check.tcl routes it again from the start and decides on detailed
# routing.
write_db $flow_dir/5_0_repair.odb
puts "repair: done, [llength [[ord::get_db_block] getInsts]] instances"
