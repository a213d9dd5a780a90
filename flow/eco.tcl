# ECO on the routed database: fixes from a list, timing repair on the extracted parasitics,
# incremental global route, detailed route of the nets whose pins changed or moved, antenna
# repair, fill, and the database, DEF, netlist and extracted timing again. ECO_FROM names the stage
# that the ECO starts from (its database and extracted parasitics, ECO_FROM_{ss,ff}.spef), ECO_TO
# the stage that it writes; a second pass starts from the first one's database and extraction.
# The list (ECO_LIST) holds one fix a line, and may hold none:
#   resize INSTANCE MASTER       swap an instance to another drive of the same function
#   buffer PIN MASTER            put a buffer in front of a load pin, as for a hold fix
#   clock PIN MASTER             put a clock buffer in front of a register's clock pin, to clock it later
#   port PORT MASTER             put a buffer right inside an input port, in front of all its loads
#   split NET SIZE_UM MASTER     give each SIZE_UM square of the net's loads, away from its driver,
#                                a driver of its own: a copy of the driver when MASTER is its cell
#                                (a tie cell), or else a MASTER buffer fed from the net
#   reroute PIN                  route the net on this pin again, from its guides
#   route all                    route every signal net again, as the route stages did: all wires go
#                                before a global route of the whole design, and the fill goes in
#                                before the detailed router, in place of routing only the nets whose
#                                pins changed or moved around the old wires
#   parasitics placement [SCALE] nets that the repairs change are estimated from placement, with the
#                                signal wire's resistance and capacitance times SCALE (1 if not
#                                given); without this line they have no wire parasitics in the
#                                repairs (EST-0027)
#   repair setup MARGIN_NS       repair_timing -setup on the extracted parasitics
#   repair setup MARGIN_NS sizes the same with cell sizing only, in passes, each judged on the
#                                extraction read again (see repair_by_sizing)
#   repair hold MARGIN_NS        repair_timing -hold (buffers only), setup kept
#   repair design                repair_design (slew, capacitance, fanout)
#   repair electrical [MARGIN]   the drivers of pins over a slew or capacitance limit on the
#                                extraction take their family's largest approved size, and an SRAM
#                                output a buffer (see repair_electrical); with MARGIN (a fraction),
#                                a pin counts as over once it is within MARGIN of its limit

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
load_design $flow_dir/$from.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set approved [split [string trim [read [open $::env(CELLS_DIR)/approved.txt]]] \n]

proc report_slack {label} {
    foreach scene {ss ff} {
        set corner [sta::find_scene $scene]
        puts [format "eco: %s, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    }
}

# The point of a row nearest to a point, with its distance: the middle of an SRAM's pins lies
# inside the SRAM, where no row is, and the rows beside its halo are cut short.
proc nearest_row_point {x y} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set b [$row getBBox]
        # A cell's location is its foot, so the distance in y is to the row's foot: a cell that
        # stands on a row lies on the upper edge of the row below it as well.
        set dx [expr {max([$b xMin] - $x, 0, $x - [$b xMax])}]
        set dy [expr {abs([$b yMin] - $y)}]
        if {![llength $best] || $dx + $dy < [lindex $best 0]} {
            set best [list [expr {$dx + $dy}] [expr {min(max($x, [$b xMin]), [$b xMax] - 5000)}] [$b yMin]]
        }
    }
    return $best
}

# Loads of a net in squares of SIZE um: the driver's square keeps the net, and each other square
# gets a driver of its own at the middle of its loads: a copy of the driver when MASTER is the
# driver's cell (a constant net that spans the die had a slew of up to 3.9 ns behind one tie
# cell, which repair_design left as it was), or else a MASTER buffer fed from the net. A buffer
# whose loads lie more than REACH um from the driver (0: no limit) stands half-way to them, so
# that the driver and the buffer each drive half of the wire. Returns the number of parts.
proc split_loads {net size master {reach 0}} {
    set block [ord::get_db_block]
    set stanet [sta::find_net [$net getName]]
    set drivers [sta::net_driver_pins $stanet]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        error "ECO list: net [$net getName] needs one driver and no port to be split"
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    set grid [ord::microns_to_dbu $size]
    lassign [$driver getAvgXY] - x y
    set home [list [expr {$x / $grid}] [expr {$y / $grid}]]
    set squares [dict create]
    foreach pin [sta::net_load_pins $stanet] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set key [list [expr {$x / $grid}] [expr {$y / $grid}]]
        if {$key ne $home} { dict lappend squares $key $pin }
    }
    set tie [expr {[[[$driver getInst] getMaster] getName] eq $master}]
    if {$tie && ![string match *__conb_* $master]} { error "ECO list: net [$net getName] is driven by $master, which is no tie cell" }
    dict for {key pins} $squares {
        incr ::split_index
        set sx 0; set sy 0
        foreach pin $pins { lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y; incr sx $x; incr sy $y }
        set cx [expr {$sx / [llength $pins]}]
        set cy [expr {$sy / [llength $pins]}]
        lassign [$driver getAvgXY] - dx dy
        if {!$tie && $reach > 0 && abs($cx - $dx) + abs($cy - $dy) > [ord::microns_to_dbu $reach]} {
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
        }
        lassign [nearest_row_point $cx $cy] - x y
        if {$tie} {
            set inst [odb::dbInst_create $block [[$driver getInst] getMaster] eco_tie_$::split_index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set new [odb::dbNet_create $block eco_tie_net_$::split_index]
            [$inst findITerm [[$driver getMTerm] getName]] connect $new
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $new
            }
        } else {
            insert_buffer -buffer_cell $master -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_split_$::split_index -net_name eco_split_net_$::split_index
        }
    }
    return [expr {[dict size $squares] + 1}]
}
set ::split_index 0

# fixes
set handle [open $::env(ECO_LIST)]
set fixes {}
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind what value
    if {$kind in {resize buffer clock port} && [llength $words] == 3} {
        if {$value ni $approved} { error "ECO list: $value is not an approved cell" }
    } elseif {$kind eq "split" && [llength $words] == 4 && [string is double -strict $value]} {
        if {[lindex $words 3] ni $approved} { error "ECO list: [lindex $words 3] is not an approved cell" }
    } elseif {$kind eq "parasitics" && $what eq "placement" && [llength $words] == 2} {
    } elseif {$kind eq "parasitics" && $what eq "placement" && [llength $words] == 3 && [string is double -strict $value]} {
    } elseif {$kind eq "repair" && $what in {setup hold} && [llength $words] == 3 && [string is double -strict $value]} {
    } elseif {$kind eq "repair" && $what eq "setup" && [llength $words] == 4 && [string is double -strict $value]
              && [lindex $words 3] eq "sizes"} {
    } elseif {$kind eq "repair" && $what in {design electrical} && [llength $words] == 2} {
    } elseif {$kind eq "repair" && $what eq "electrical" && [llength $words] == 3 && [string is double -strict $value]
              && $value >= 0 && $value < 0.5} {
    } elseif {$kind eq "reroute" && [llength $words] == 2} {
    } elseif {$kind eq "route" && $what eq "all" && [llength $words] == 2} {
    } else {
        error "ECO list: cannot read '$line'"
    }
    lappend fixes $words
}
close $handle
puts "eco: [llength $fixes] fixes from $::env(ECO_LIST), $from to $to"

# Placement estimates first, for every net; the extraction then replaces them on every net that it
# holds, and the repairs estimate again only the nets that they change.
set estimated 0
set wire_scale 1.0
foreach fix $fixes {
    if {[lindex $fix 0] eq "parasitics"} {
        set estimated 1
        if {[llength $fix] == 3} { set wire_scale [lindex $fix 2] }
    }
}
# The platform's signal wire is met1's resistance and capacitance a micron (setRC.tcl); on this
# design's routes, estimates with it read setup about 1.2 ns better than the extraction
# (runs/route.rst), so that a scale above 1 makes the estimates of changed nets less hopeful.
if {$estimated && $wire_scale != 1.0} {
    set_layer_rc -layer met1 -capacitance [expr {1.72375e-04 * $wire_scale}] -resistance [expr {8.929e-04 * $wire_scale}]
    set_wire_rc -signal -layer met1
    puts "eco: estimated signal wires at $wire_scale times met1's resistance and capacitance"
}
# A net that an input port edit cut short keeps its name and would take back its old extracted wire
# (the clk_core net from the pin to the root buffer, 1.98 ns of slew at ss, on a net that is now
# 5 um long): the extraction is read without such nets, which keep their estimates.
set port_nets {}
proc spef_file {corner} {
    set spef $::flow_dir/${::from}_$corner.spef
    if {![llength $::port_nets]} { return $spef }
    set filtered $::flow_dir/${::to}_without_ports_$corner.spef
    exec awk -v nets=[join $::port_nets " "] {
        BEGIN { n = split(nets, list, " "); for (i = 1; i <= n; i++) want[list[i]] = 1 }
        /^\*D_NET/ { in_map = 0; skip = ($2 in index_of) || ($2 in want) }
        /^\*NAME_MAP/ { in_map = 1 }
        in_map && NF == 2 && ($2 in want) { index_of[$1] = 1 }
        !skip { print }
        skip && /^\*END/ { skip = 0 }
    } $spef > $filtered
    return $filtered
}
proc read_parasitics {} {
    if {$::estimated} { estimate_parasitics -placement }
    foreach corner {ss ff} { read_spef -corner $corner [spef_file $corner] }
    set ::parasitics_stale 0
    # Read again after a split, the extraction names loads that the split moved to new nets: one
    # warning (STA-1651) for each, which the count below replaces.
    suppress_message STA 1651
}

# Signals stay on met1 to met4, with the adjustments of the main route.
source [file dirname [info script]]/route_layers.tcl

# Fill comes out; decaps come out only beside new and resized cells, after the edits (reroute.tcl).
# With every decap left in, legalization failed (DPL-0036); taking every decap out takes far more
# than the edits need.
remove_fillers

# What each instance and net was before the edits, to find the nets to route again.
proc snapshot {block} {
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}
lassign [snapshot $block] insts_before nets_before
# The global router counts no net that has detailed wires: in a new session its grid holds only
# the nets without wires (on the final database, 598 nets and 6.77% of the resources), so that the
# changed nets' guides ignore every other net. With 'route all', every signal net loses its wires
# here, and after the edits the whole design is routed globally in one run, as in the route stage;
# the detailed router then takes every net from those guides. (A global route of the whole design
# before the edits, with the changed nets routed incrementally after them, sent 264 of them more
# than 200 um round the congestion, net13684 from 734 um to 4,390 um, and setup read -3.511 ns.)
set route_all [llength [lsearch -all -exact -index 0 $fixes route]]
if {$route_all} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
    }
    puts "eco: every signal net to be routed again ($cleared nets lost their wires)"
} else {
    global_route -start_incremental
}

# With estimates, any edit of the database outside a repair (taking out fill, a split, a resize)
# leaves them in a state that the next repair refuses (EST-0104): they are made after the fill
# comes out, and made again, with the extraction read once more, after such edits.
read_parasitics
if {$estimated} { puts "eco: nets that the repairs change are estimated from placement" }
report_slack "before, extracted"

# Pins over a slew or capacitance limit at either corner, from the checks' report; with a margin,
# every pin is listed and those within the margin of their limit count too. The flow's repairs
# leave hundreds of pins just under the slew limit (310 within 0.05 ns of 1.5 ns after the fourth
# pass), and the antenna round's diodes, or a route that differs from its estimate, then put those
# of the rerouted nets over it (39 pins after the fourth pass).
proc electrical_violators {report {margin 0}} {
    if {$margin > 0} {
        report_check_types -max_slew -max_capacitance -max_count 10000000 -digits 5 -no_line_splits > $report
    } else {
        report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
    }
    set pins {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value - state]} {
            if {$state eq "VIOLATED" || $value > $limit * (1 - $margin)} {
                if {$name ni $pins} { lappend pins $name }
            }
        } elseif {[regexp {VIOLATED|\(MET\)} $line]} {
            error "repair electrical: cannot read '$line' in $report"
        }
    }
    close $handle
    return $pins
}

# The approved cells a master may become: its family (the name without the drive strength), as
# sorted by drive strength.
set dont_use [split [string trim [read [open $::env(CELLS_DIR)/dont_use.txt]]] \n]
proc family_sizes {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> stem]} { return [list $master] }
    set sizes {}
    foreach cell $::approved {
        if {[regexp "^[string map {. \\.} $stem]_(\\d+)\$" $cell -> size] && $cell ni $::dont_use} { lappend sizes [list $size $cell] }
    }
    return [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 1 }]
}

# Slew and capacitance on the extraction. repair_design judges each net by its placement estimate,
# which for this design's long routed nets is far below the extraction (a buf_8 net across 900 um
# reads 0.54 pF extracted), so that it left 279 pins over the limits after the second pass. Here
# the driver of each net with a pin over a limit takes the largest approved size of its family.
# A net whose driver is an SRAM output (a limit of 27.56 fF) or a gate or flip-flop at its largest
# size gets a buffer beside the driver in front of all its loads; one whose driver is a buffer or
# inverter at its largest size is split by squares of its loads. Each net gets buffers once. Up to
# three rounds, each judged on the extraction read again.
set electrical_buffered [dict create]
proc repair_electrical {{margin 0}} {
    set block [ord::get_db_block]
    set report $::flow_dir/reports/${::to}_electrical.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set pins [electrical_violators $report $margin]
        set done {}
        set resized 0
        set buffered 0
        set left {}
        set drive {}
        set split {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {![llength $pin] && [llength [get_ports -quiet $name]]} { lappend left "$name (port)"; continue }
            if {![llength $pin]} { error "repair electrical: no pin $name" }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} { error "repair electrical: pin $name has no net" }
            set drivers [sta::net_driver_pins [sta::find_net [get_full_name $net]]]
            if {[llength $drivers] != 1} { lappend left "[get_full_name $net] (port or no single driver)"; continue }
            set driver [lindex $drivers 0]
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm eq "NULL"} { lappend left "[get_full_name $net] (driven by a port)"; continue }
            set inst [$iterm getInst]
            # Each driver pin once a round; a cell that this round resized waits for the next round
            # (an SRAM or a cell with two outputs drives several nets).
            set key [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $done $key] || [dict exists $done [$inst getName]]} continue
            dict set done $key 1
            set master [[$inst getMaster] getName]
            set dbnet [$iterm getNet]
            if {[dict exists $::electrical_buffered [$dbnet getName]]} {
                lappend left "[$dbnet getName] (buffered in an earlier round)"
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lappend drive $iterm $net sky130_fd_sc_hd__buf_2
                continue
            }
            # the clock tree's cells, clock gates and port buffers are left to the clock checks
            if {[string match *dlclkp* $master] || [regexp {^(clkbuf_|clkload|eco_clock_)|u_gate|port_buffer} [$inst getName]]} {
                lappend left "[get_full_name $net] (clock, $master)"
                continue
            }
            set largest [lindex [family_sizes $master] end]
            if {$largest in [list $master ""]} {
                if {[regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_\d+$} $master]} {
                    lappend split $dbnet
                } else {
                    lappend drive $iterm $net sky130_fd_sc_hd__buf_8
                }
                continue
            }
            if {![$inst swapMaster [[ord::get_db] findMaster $largest]]} { error "repair electrical: [$inst getName] cannot become $largest" }
            dict set done [$inst getName] 1
            puts "eco: [$inst getName] from $master to $largest for [get_full_name $net]"
            incr resized
        }
        # The buffers are the resizer's edits, which refuse the estimates that a resize outside it
        # left (EST-0104): the parasitics are read again first. A split gives a buf_8 to each
        # 250 um square of loads, half-way to them beyond 600 um (a buf_16 across 1,450 um of wire
        # to two loads gave 2.0 ns at ss).
        if {$resized && [llength $drive] + [llength $split]} { read_parasitics }
        foreach net $split {
            dict set ::electrical_buffered [$net getName] 1
            if {[catch { split_loads $net 250 sky130_fd_sc_hd__buf_8 600 } parts]} {
                lappend left "[$net getName] ($parts)"
            } elseif {$parts > 1} {
                puts "eco: net [$net getName], driver at its largest size, split into $parts parts"
                incr buffered
            } else {
                lappend left "[$net getName] (driver at its largest size, loads in the driver's square)"
            }
        }
        foreach {iterm net buffer} $drive {
            set name [[$iterm getNet] getName]
            dict set ::electrical_buffered $name 1
            lassign [$iterm getAvgXY] - x y
            lassign [nearest_row_point $x $y] - x y
            incr ::split_index
            insert_buffer -buffer_cell $buffer -net $net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_drive_$::split_index -net_name eco_drive_net_$::split_index
            puts "eco: $buffer beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            incr buffered
        }
        puts "eco: electrical round $round, [llength $pins] pins over a limit (margin $margin), $resized drivers resized, $buffered nets buffered"
        if {$resized + $buffered == 0} break
        read_parasitics
    }
    if {[llength $left]} { puts "eco: electrical, nets left for the list: [join $left {, }]" }
}

# Setup repair by cell sizing alone: the nets keep their routes and names, so that the extraction,
# read again after each pass, times every net but the resized cells' own short moves. Repairs that
# add buffers estimate their new nets from placement, and after the second pass those read 0.54 ns
# better than the routed result. Passes go on while the worst slack gains 5 ps, up to four.
proc repair_by_sizing {margin} {
    set scene [sta::find_scene ss]
    set before [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence sizeup \
            -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering
        read_parasitics
        report_slack "sizing pass $pass, extracted"
        set after [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        if {$after < $before + 0.005} break
        set before $after
    }
}

set index 0
set reroute {}
foreach fix $fixes {
    lassign $fix kind target master
    if {$kind in {parasitics route}} continue
    if {$kind ni {split resize} && $parasitics_stale} { read_parasitics }
    if {$kind eq "resize"} {
        set inst [$block findInst $target]
        if {$inst eq "NULL"} { error "ECO list: no instance $target" }
        set old [[$inst getMaster] getName]
        if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "ECO list: $target cannot become $master" }
        puts "eco: $target from $old to $master"
        set parasitics_stale $estimated
    } elseif {$kind in {buffer clock}} {
        set pin [get_pins -quiet $target]
        if {![llength $pin]} { error "ECO list: no pin $target" }
        set iterm [$block findITerm $target]
        incr index
        set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
        set y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
        set name [expr {$kind eq "clock" ? "eco_clock" : "eco_hold"}]
        insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
            -buffer_name ${name}_$index -net_name ${name}_net_$index
        puts "eco: $master in front of $target"
    } elseif {$kind eq "split"} {
        set net [$block findNet $target]
        if {$net eq "NULL"} { error "ECO list: no net $target" }
        puts "eco: net $target split into [split_loads $net $master [lindex $fix 3]] parts"
        set parasitics_stale $estimated
    } elseif {$kind eq "reroute"} {
        set iterm [$block findITerm $target]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO list: no pin of a net $target" }
        lappend reroute [$iterm getNet]
        puts "eco: net [[$iterm getNet] getName] on $target routed again"
    } elseif {$kind eq "port"} {
        set bterm [$block findBTerm $target]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "ECO list: no input port $target" }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set die [$block getDieArea]
        # 5 um inside the die from the pin, on the side it sits on
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inset 5000
        set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
        set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
        insert_buffer -buffer_cell $master -net [get_nets [[$bterm getNet] getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${target}_port_buffer -net_name ${target}_port_buffered
        lappend port_nets [[$bterm getNet] getName]
        puts "eco: $master at port $target"
    } elseif {$target eq "design"} {
        # The test pins are held by case analysis in each mode, and repair skips a held net: their
        # nets (over 1,800 loads each) had a slew of 68 ns. The hold is lifted for this repair.
        set held [get_ports {test_mode scan_en}]
        unset_case_analysis $held
        repair_design
        set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] $held
    } elseif {$target eq "electrical"} {
        repair_electrical [expr {[llength $fix] == 3 ? $master : 0}]
    } elseif {$target eq "setup" && [lindex $fix 3] eq "sizes"} {
        repair_by_sizing $master
    } elseif {$target eq "setup"} {
        # No buffer is removed, so that every net that loses a pin is one that the edits name.
        repair_timing -setup -setup_margin $master -repair_tns 100 -skip_buffer_removal
    } else {
        repair_timing -hold -hold_margin $master -allow_setup_violations
    }
    # A repair's changed nets are estimated; the extraction, read again, holds every net that kept
    # its name, so that the next step starts from it.
    if {$kind eq "repair" && $target ni {electrical} && [lindex $fix 3] ne "sizes" && $estimated} { set parasitics_stale 1 }
}
if {$parasitics_stale} { read_parasitics }
report_slack "after the edits, extracted and estimated"

# Room beside each new or resized cell; unchanged cells are locked in legalization, so that only
# new and resized cells move.
# The list is made first: a decap taken out must not be visited after.
set grown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend grown $inst
    }
}
set decaps 0
# Each new cell goes onto the nearest row first, at the row's foot: the repairs place buffers at
# any height, and the room made beside a cell is found by its row (a repair buffer half a row off
# found no decap to take out even 270 um around it, and legalization failed, DPL-0036).
set onrow 0
foreach inst $grown {
    lassign [$inst getLocation] x y
    lassign [nearest_row_point $x $y] distance rx ry
    if {$rx != $x || $ry != $y} {
        $inst setLocation $rx $ry
        incr onrow
    }
}
puts "eco: $onrow new cells moved onto the nearest row"
set spots [dict create]
foreach inst $grown { dict set spots [$inst getName] [$inst getLocation] }
foreach inst $grown { incr decaps [free_room $inst 10] }
puts "eco: $decaps decaps removed beside [llength $grown] new or resized cells"
# A cell that finds no free site within reach (DPL-0035; a repair buffer among dense logic in a
# dry run) gets three times the room, up to three times.
proc lock_unchanged {block insts_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
            && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
set margin 10
for {set attempt 1} {1} {incr attempt} {
    set locked [lock_unchanged $block $insts_before]
    set placing ""
    set failed [catch { tee -variable placing detailed_placement } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {!$failed} break
    set names [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $placing]
    if {![llength $names] || $attempt > 3} { error $message }
    set margin [expr {$margin * 3}]
    set more 0
    foreach {- name} $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "legalization names no instance: $name" }
        incr more [free_room $inst $margin]
    }
    incr decaps $more
    puts "eco: legalization failed at [expr {[llength $names] / 2}] cells, $more decaps removed within $margin um of them"
}

# Legalization with every other cell locked moves a grown cell wherever a gap is wide enough: the
# fifth pass's first run moved eight upsized cells 77 to 297 um, and their nets, which the
# extraction still read as short, came out up to 0.09 pF longer (setup -0.183 ns and 65 slew pins
# after the route). A cell that lands more than FAR um from where it stood goes back, the cells
# within REACH um of it are freed as well, so that they can shift to make room, and legalization
# runs again. After that first retry a cell within three times FAR stays where legalization put it,
# and only a farther one goes back again, with three times the reach each time, up to three times;
# one still farther is an error. In a clean rebuild, the first pass's hold buffers, packed among
# dense logic, stood 16 to 36 um from their spots after the first retry, and two more retries
# (5,166 cells free within 90 um) brought them to 16 to 21 um but doubled the nets to route.
set far_um 15
proc far_cells {grown spots limit} {
    set far {}
    foreach inst $grown {
        lassign [dict get $spots [$inst getName]] x0 y0
        lassign [$inst getLocation] x y
        set moved [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
        if {$moved > $limit} { lappend far $inst $moved }
    }
    return $far
}
set reach 10
set limit $far_um
for {set attempt 1} {1} {incr attempt} {
    set far [far_cells $grown $spots $limit]
    if {![llength $far]} break
    foreach {inst moved} $far { puts "eco: [$inst getName] ([[$inst getMaster] getName]) moved [format %.1f $moved] um in legalization" }
    if {$attempt > 3} { error "eco: [expr {[llength $far] / 2}] cells still more than $limit um from their places after legalization" }
    set boxes {}
    foreach {inst moved} $far {
        $inst setLocation {*}[dict get $spots [$inst getName]]
        set b [$inst getBBox]
        set r [ord::microns_to_dbu $reach]
        lappend boxes [list [expr {[$b xMin] - $r}] [expr {[$b yMin] - $r}] [expr {[$b xMax] + $r}] [expr {[$b yMax] + $r}]]
    }
    set locked [lock_unchanged $block $insts_before]
    set freed 0
    foreach inst $locked {
        set b [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
                $inst setPlacementStatus PLACED
                incr freed
                break
            }
        }
    }
    puts "eco: [expr {[llength $far] / 2}] cells moved more than $limit um; back to their places, with $freed cells within $reach um of them free to move"
    set failed [catch { detailed_placement } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$failed} { error $message }
    set reach [expr {$reach * 3}]
    set limit [expr {3 * $far_um}]
}
set near [far_cells $grown $spots $far_um]
if {[llength $near]} {
    puts "eco: [expr {[llength $near] / 2}] cells left where legalization put them, within [expr {3 * $far_um}] um of their places"
}

# A dry run (ECO_DRY=1) judges a list on the legalized edits and stops: nothing is routed or written.
proc count_violators {report} {
    set counts {}
    foreach check {max_slew max_capacitance} {
        set handle [open $report]
        set in 0
        set n 0
        foreach line [split [read $handle] \n] {
            if {[regexp {^(max slew|max capacitance)$} $line -> name]} { set in [expr {[string map {" " _} $name] eq $check}] }
            if {$in && [regexp {VIOLATED} $line]} { incr n }
        }
        close $handle
        lappend counts $check $n
    }
    return $counts
}
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
    report_slack "dry run, legalized, extracted and estimated"
    set report $flow_dir/reports/${to}_dry.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    report_checks -scenes ss -path_delay max -group_path_count 50 -format end >> $report
    report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
    puts "eco: dry run, violators at both corners (each pin once a corner and check, SRAM pins at their 0.04 ns view limit included): [count_violators $report]"
    exit
}

# Nets whose pins changed, or whose instances changed or moved, lose their wires and are routed again.
lassign [snapshot $block] insts_after nets_after
set moved {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} { dict set moved $name 1 }
}
set touched {}
dict for {name pins} $nets_after {
    if {[[$block findNet $name] isSpecial]} continue
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins { if {[dict exists $moved [lindex [split $pin /] 0]]} { set changed 1; break } }
    }
    if {$changed} { lappend touched [$block findNet $name] }
}
foreach net $reroute { if {$net ni $touched} { lappend touched $net } }
foreach net $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "eco: [dict size $moved] instances new, resized or moved, [llength $touched] nets to route again"
if {$route_all} {
    file delete -force $flow_dir/reports/${to}_congestion.rpt
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $flow_dir/reports/${to}_congestion.rpt
} else {
    global_route -end_incremental
}

# With 'route all', the fill goes in ahead of the detailed router, as in the first detailed route.
if {$route_all} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement [lsort -decreasing -dictionary [lsearch -all -inline -regexp $approved {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}]]
    check_placement
    global_connect
    puts "eco: every signal net routed from the new global routes, fill placed first"
}

set drc_report $flow_dir/reports/${to}_drc.rpt
set routing [route_again $drc_report]
# the routed database before any antenna round, kept for a later stage if a round fails
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) > 0} { write_db $flow_dir/${to}_routed.odb }

# Rerouted long nets can break the antenna rules again: diodes, and the router once more. On
# detailed routes the repair takes one iteration a round (GRT-0121). Each round is another pass of
# the router over the whole die (one to two hours here), so ECO_ANTENNA_ROUNDS sets how many.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
    set report $flow_dir/reports/${to}_antennas_round$round.rpt
    set violating [check_antennas -report_file $report]
    if {!$violating} break
    # A diode needs a free site beside its gate, and decaps fill the rows: those beside the gates
    # of violating nets come out first, as in the route stage (antenna.tcl). The fill cells (fill_1
    # to fill_8, placed before the detailed route with 'route all', or by an earlier stage) are no
    # decaps and left the diodes of 720 violating nets no room (DPL-0036): they all come out, and
    # the fill is placed again after the rounds.
    set fills 0
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst; incr fills }
    }
    puts "eco: antenna round $round, $fills fill cells removed"
    set handle [open $report]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+} [read $handle]]
    close $handle
    set removed 0
    foreach {- name} $pins {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "antenna report names no instance: $name" }
        incr removed [free_room $inst 10]
    }
    puts "eco: antenna round $round, $violating nets with antenna violations, $removed decaps removed beside [expr {[llength $pins] / 2}] gate pins"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set routing [route_again $drc_report]
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $routing]
if {![llength $counts]} { error "no violation count from the detailed router" }

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set fillers [lsort -decreasing -dictionary [lsearch -all -inline -regexp $approved {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$}]]
filler_placement $fillers
global_connect
check_placement
set antennas [check_antennas -report_file $flow_dir/reports/${to}_antennas.rpt]

write_db $flow_dir/$to.odb
write_def $flow_dir/$to.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_dir/$to.v

# Timing on the ECO's own extraction, max at ss and min at ff, as at the final stage.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss max ff min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/${to}_$corner.spef
    read_spef -corner $corner $flow_dir/${to}_$corner.spef
}
set report $flow_dir/reports/${to}_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $report
report_checks -scenes ff -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes ss -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_slack "after, extracted"
puts "eco: [lindex $counts end] routing violations, $antennas nets with antenna violations"
