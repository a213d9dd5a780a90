# Clock tree, post-tree timing repair and detailed placement

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/4_1_gates.odb
read_constraints
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM clock pins off the tree
# The builder puts macros on a tree of their own and pads it to the registers' mean latency,
# which left the SRAMs several ns off the registers that read them. They are hung on the
# register tree once it is built.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach sram $srams { [$sram findITerm clk0] disconnect }

# clock tree
# The clock gates were copied next to their registers with a leaf buffer each, so the tree stops
# at the gates (only the clock ports' nets are given) and takes them as plain sinks. With
# insertion delay on, the builder clocked each gate ahead by its delay and its leaf buffer's
# (0.63 ns at ss), which every enable path lost. The gated registers now come that much later
# than the free ones instead. Dummy loads are left out, since they would bring inverters that
# are not clock cells.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
repair_clock_inverters

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -clk_nets {clk_core clk_rx} \
    -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder puts the root buffer at the middle of the tree, and the port's wire to it loaded the
# clk_core pin with 0.46 pF on the routed layout, over the 0.35 pF that the port's driver may take.
# A clkbuf_16 5 um inside the die from the pin takes that wire. It goes in once the tree is built,
# since the builder skips a net that a clock buffer drives (CTS-0105).
set port [$block findBTerm clk_core]
set box [[lindex [$port getBPins] 0] getBBox]
set die [$block getDieArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 5000), [$die xMax] - 5000)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 5000), [$die yMax] - 5000)}]
set port_buffer [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_core_port_buffer -net_name clk_core_port_buffered]]
set port_net [[[$block findInst $port_buffer] findITerm X] getNet]
$port_net setSigType CLOCK
estimate_parasitics -placement

# The clock net one buffer up the tree; none above the root or a clock gate
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} { return "" }
    return [[[$driver getInst] findITerm A] getNet]
}

# Nets of the ungated tree below a root
proc clock_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set output [[$iterm getInst] getFirstOutput]
            if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_} [[[$iterm getInst] getMaster] getName]] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

proc mean_arrival {iterms {side max}} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_${side}_rise]}] }
    return [expr {$total / [llength $iterms]}]
}

# A clock buffer climbs the tree one net at a time while that brings the mean late arrival of
# the clock pins below it nearer the target. It moves beside each new net's driver, so that the
# tree net above takes no long wire, and stays on the best net found. A clock gate climbs in
# place instead (move 0), since its own output is too weak for the wire.
proc hang_earlier {pin below target {move 1}} {
    set buffer [$pin getInst]
    set best [$pin getNet]
    set best_location [$buffer getLocation]
    set error [expr {[mean_arrival $below] - $target}]
    for {set net [tree_parent $best]} {$net ne "" && $error > 0} {set net [tree_parent $net]} {
        $pin disconnect
        $pin connect $net
        set driver [$net getFirstOutput]
        if {$move && $driver ne "NULL"} { $buffer setLocation {*}[[$driver getInst] getLocation] }
        estimate_parasitics -placement
        set moved [expr {[mean_arrival $below] - $target}]
        if {abs($moved) >= abs($error)} break
        set best $net
        set best_location [$buffer getLocation]
        set error $moved
    }
    if {[$pin getNet] ne $best} {
        $pin disconnect
        $pin connect $best
        $buffer setLocation {*}$best_location
        estimate_parasitics -placement
    }
    return $error
}

set registers [dict create]
foreach inst [all_registers -cells] {
    set inst [sta::sta_to_db_inst $inst]
    if {![[$inst getMaster] isBlock]} { dict set registers [$inst getName] 1 }
}

# Clock pins of the registers that the nets feed, through at most the given levels of logic
proc registers_fed_by {nets levels} {
    set found [dict create]
    set visited [dict create]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} continue
                if {[dict exists $::registers [$load getName]]} {
                    dict set found [$load getName] [$load findITerm CLK]
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# Port registers against the clock's mean
# Port budgets count from the mean clock arrival at all registers, and sign-off holds the port
# registers within 3% of the period (0.38 ns) of it at every corner. The port registers of a leaf
# that comes early get a clock buffer of their own below it, which adds about 0.25 ns at ss, twice
# if need be. A leaf that comes late climbs the tree, by its gate for a gated leaf.
proc clock_pin {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $::registers [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { return "" }
    return [$inst findITerm CLK]
}

proc clock_of {iterm} {
    return [get_name [lindex [get_property [get_pins [$iterm getName]] clocks] 0]]
}

set static_ports {clk_core clk_rx rst_core_n rst_rx_n test_mode scan_en}
set inputs [lmap port [all_inputs] { expr {[get_name $port] in $static_ports || [string match scan_* [get_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] { expr {[string match scan_* [get_name $port]] ? [continue] : $port}}]
set port_pins [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [clock_pin [get_property $path endpoint]]
    if {$iterm ne ""} { dict set port_pins [$iterm getName] $iterm }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [clock_pin [get_property $path startpoint]]
    if {$iterm ne ""} { dict set port_pins [$iterm getName] $iterm }
}

proc port_spread {clock pins target} {
    set offsets [lmap iterm $pins { expr {[mean_arrival [list $iterm]] - $target} }]
    return [format "%s: %d port registers from %+.3f to %+.3f ns against the mean of %.3f ns" $clock [llength $pins] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target]
}

set index 0
foreach clock {clk_core clk_rx} {
    set clock_pins [lmap iterm [dict values $port_pins] { expr {[clock_of $iterm] eq $clock ? $iterm : [continue]} }]
    set all_pins {}
    dict for {name -} $registers {
        set iterm [[$block findInst $name] findITerm CLK]
        if {$iterm ne "NULL" && [clock_of $iterm] eq $clock} { lappend all_pins $iterm }
    }
    set target [mean_arrival $all_pins]
    puts "before: [port_spread $clock $clock_pins $target]"
    set leaves [dict create]
    foreach iterm $clock_pins { dict lappend leaves [[$iterm getNet] getName] $iterm }

    # early leaves, in two rounds
    foreach round {1 2} {
        set delayed 0
        dict for {name pins} $leaves {
            if {[mean_arrival $pins] - $target >= -0.2} continue
            lassign [lmap axis {1 2} { expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [$iterm getAvgXY] $axis }]] / [llength $pins]} }] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [[[lindex $pins 0] getNet] getName]] \
                -load_pins [lmap iterm $pins { get_pins [$iterm getName] }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkbuf_port_$index -net_name clknet_port_$index
            [[lindex $pins 0] getNet] setSigType CLOCK
            incr index
            incr delayed [llength $pins]
        }
        estimate_parasitics -placement
        puts "$clock: $delayed early port registers delayed in round $round"
    }

    # late leaves, one climb at a time
    dict for {name pins} $leaves {
        if {[mean_arrival $pins] - $target <= 0.2} continue
        set driver [[[lindex $pins 0] getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "port leaf $name has no driver" }
        set driver [$driver getInst]
        set gate [[[$driver findITerm A] getNet] getFirstOutput]
        if {[string match clkbuf_gate_* [$driver getName]] && $gate ne "NULL"} {
            set error [hang_earlier [[$gate getInst] findITerm CLK] $pins $target 0]
        } else {
            set error [hang_earlier [$driver findITerm A] $pins $target]
        }
        puts [format "port leaf %s: %d port registers raised, %+.3f ns against the mean" $name [llength $pins] $error]
    }
    puts "after: [port_spread $clock $clock_pins $target]"
}

# Each SRAM gets a clock buffer of its own, beside the driver of the nearest ungated tree net
# that arrives up to 1.2 ns (or 2.4, 4.8) ahead of the mean arrival of the SRAM's capture
# registers, so that the long wire to the macro loads no register leaf. The buffer then climbs
# the tree while that brings the SRAM nearer that mean. Capture registers behind clock gates
# count in the mean, but their gated nets cannot clock an SRAM.
set tree_nets {}
foreach net [clock_nets [[$block findBTerm clk_core] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend tree_nets [list $net [get_property [get_pins [$driver getName]] arrival_max_rise] {*}[lrange [$driver getAvgXY] 1 2]] }
}
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set index 0
foreach sram $srams {
    set pin [$sram findITerm clk0]
    set capture [registers_fed_by [lmap iterm [$sram getITerms] { expr {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }] 32]
    if {![llength $capture]} { error "[$sram getName]: no register captures its read data" }
    dict set capture_of $sram $capture
    set target [mean_arrival $capture]
    lassign [$pin getAvgXY] - x y
    set best ""
    set nearest Inf
    foreach window {1.2 2.4 4.8} {
        foreach candidate $tree_nets {
            lassign $candidate net arrival driver_x driver_y
            if {$arrival > $target - 0.2 || $arrival < $target - $window} continue
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $nearest} { set best $net; set nearest $distance }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "[$sram getName]: no tree net arrives shortly before its capture registers" }
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
    set branch [odb::dbNet_create $block clknet_sram_$index]
    incr index
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $pin connect $branch
    [$buffer findITerm A] connect $best
    set driver [$best getFirstOutput]
    if {$driver ne "NULL"} { $buffer setLocation {*}[[$driver getInst] getLocation] } else { $buffer setLocation $x $y }
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set error [hang_earlier [$buffer findITerm A] [list $pin] $target]
    puts [format "SRAM %s: %d capture registers, clock %+.3f ns, buffer %s on %s" [$sram getName] [llength $capture] $error \
        [$buffer getName] [[[$buffer findITerm A] getNet] getName]]
}

# Clock buffers whose sinks see more than 0.22 ns at ss (150 ps at tt) take the next size up.
set upsized 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__clkbuf_(4|8)$} [[$inst getMaster] getName] -> size]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set slew [tcl::mathfunc::max 0 {*}[lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [get_property [get_pins [$iterm getName]] slew_max] : [continue]} }]]
    if {$slew > 0.22} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[expr {2 * $size}]]
        incr upsized
    }
}
estimate_parasitics -placement
puts "clock buffers upsized for slew: $upsized"
detailed_placement

# SRAM clock balance, as built
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/cts_sram_clock.rpt w]
puts $report [format "%-36s %8s %8s %8s %8s %8s" SRAM registers "ss sram" "ss regs" "ff sram" "ff regs"]
foreach sram $srams {
    set capture [dict get $capture_of $sram]
    set pin [get_pins [$sram getName]/clk0]
    puts $report [format "%-36s %8d %8.3f %8.3f %8.3f %8.3f" [$sram getName] [llength $capture] \
        [get_property $pin arrival_max_rise] [mean_arrival $capture] \
        [get_property $pin arrival_min_rise] [mean_arrival $capture min]]
}
close $report

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc report_slack {stage} {
    foreach scene {ss ff} {
        set corner [sta::find_scene $scene]
        puts [format "clock tree: %s, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    }
}
report_slack "before repair"
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $flow_dir/reports/cts_unrepaired.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $flow_dir/reports/cts_unrepaired.rpt

# Setup first, then hold with buffers only: the delay cells are off the approved list.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/4_cts.odb

# clock and timing reports at ss and ff
estimate_parasitics -placement
set report $flow_dir/reports/cts.rpt
report_clock_skew -scenes ss > $report
report_clock_skew -hold -scenes ff >> $report
foreach scene {ss ff} { report_clock_latency -scenes $scene >> $report }
report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes ff -path_delay min -group_path_count 10 -format end >> $report
report_design_area >> $report
report_slack repaired
