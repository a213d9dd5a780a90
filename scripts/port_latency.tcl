# Clock arrival at the registers on port paths, at ss on a routed stage's extraction
#
# Reads a routed database (PORT_DB) with its ss extraction beside it (stem_ss.spef) and the flow's
# constraints in func mode. A port register is clocked by clk_core or clk_rx and either takes data
# from an input port through logic only or drives an output port through logic only (reset and clock
# ports aside); clock gates are not counted. Arrival is without derates. For each clock it prints
# the mean clock arrival at ss over all its registers, the number of port registers, and every one
# more than PORT_SKEW_BOUND_NS (0.45 unless given) from that mean. For each such register clocked
# early it prints lines of an ECO list (flow/eco.tcl: 'clock PIN MASTER'), each of which delays it
# by one clock buffer. The limit that sign-off applies to these registers is 0.5 ns from the mean
# at every corner; the bound here leaves room for the mean to move.
#
# Run: PORT_DB=build/flow/7_eco.odb openroad -exit scripts/port_latency.tcl (with FLOW_DIR,
# CELLS_DIR as for the flow's stages). It fails when the extraction is missing or when a clock has
# no port register.

source [file dirname [info script]]/../flow/setup.tcl
set db_path $::env(PORT_DB)
set bound [expr {[info exists ::env(PORT_SKEW_BOUND_NS)] ? $::env(PORT_SKEW_BOUND_NS) : 0.45}]
set spef [file rootname $db_path]_ss.spef
if {![file exists $spef]} { error "no extraction beside $db_path: $spef" }
load_design $db_path
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $spef
# arrival without the constraints' 5% derates, as the clock checks give it
unset_timing_derate
puts "port latency: $db_path, extraction [file tail $spef], bound $bound ns"

set skip {clk_core clk_rx rst_core_n rst_rx_n}
set inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni $skip} { lappend inputs $port }
}
set outputs [all_outputs]

# registers fed by an input port through logic only, and registers that drive an output port
set registers [dict create]
# The timer frees one search's path ends at the next search: each list is read before the next.
set counts {}
foreach {point options} [list endpoint [list -from $inputs -endpoint_path_count 1] \
                             startpoint [list -to $outputs -endpoint_path_count 1000000 -unique_paths_to_endpoint]] {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1000000]
    lappend counts [llength $paths]
    foreach path $paths {
        set pin [get_property $path $point]
        # ports among the end and start points have no cell
        if {[catch {get_cells -quiet -of_objects $pin} cells] || ![llength $cells]} continue
        # clock gates take their clock before the registers behind them, and are not registers
        if {[string match *dlclkp* [get_property $cells ref_name]]} continue
        dict set registers [get_full_name $cells] 1
    }
}
puts "port latency: [lindex $counts 0] paths from input ports, [lindex $counts 1] to output ports, [dict size $registers] cells at their other end"

# The mean is over every register of the clock, as the clock checks and the port budgets take it
# (the SDC's input and output delays count from the register nearest that mean).
set all_arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    dict lappend all_arrivals [get_full_name [lindex $clocks 0]] $arrival
}

set found 0
foreach clock {clk_core clk_rx} {
    if {![dict exists $all_arrivals $clock]} { error "no register of $clock" }
    set sum 0.0
    foreach a [dict get $all_arrivals $clock] { set sum [expr {$sum + $a}] }
    set mean [expr {$sum / [llength [dict get $all_arrivals $clock]]}]
    set arrivals {}
    foreach inst [dict keys $registers] {
        set clk_pins [get_pins -quiet [list $inst/CLK]]
        if {![llength $clk_pins]} continue
        set clocks [get_property $clk_pins clocks]
        if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne $clock} continue
        set arrival [get_property $clk_pins arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { error "no clock arrival at $inst/CLK" }
        lappend arrivals [list $inst $arrival]
    }
    if {![llength $arrivals]} { error "no port register of $clock" }
    set early 0
    set late 0
    set worst 0.0
    foreach a [lsort -real -index 1 $arrivals] {
        lassign $a inst arrival
        set d [expr {$arrival - $mean}]
        if {abs($d) > $worst} { set worst [expr {abs($d)}] }
        if {$d < -$bound} {
            incr early
            puts [format "port latency: %s early %.3f ns at %.3f" $inst [expr {-$d}] $arrival]
            # one clkbuf_1 into a clock pin adds about 0.2 ns at ss (0.18 to 0.23 ns in the view for
            # 0.2 to 0.3 ns of input slew and 2 to 4 fF): two in a row beyond 0.55 ns
            set line [format "clock %s/CLK sky130_fd_sc_hd__clkbuf_1" [string map {[ \\[ ] \\]} $inst]]
            puts "eco: $line"
            if {-$d > 0.55} { puts "eco: $line" }
        } elseif {$d > $bound} {
            incr late
            puts [format "port latency: %s late %.3f ns at %.3f" $inst $d $arrival]
        }
    }
    puts [format "port latency: %s, %d registers with mean clock arrival %.3f ns; %d port registers, worst %.3f ns from the mean, %d early and %d late beyond %.2f ns" \
        $clock [llength [dict get $all_arrivals $clock]] $mean [llength $arrivals] $worst $early $late $bound]
    incr found
}
