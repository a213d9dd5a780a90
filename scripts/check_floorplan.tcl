# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Run in openroad with FLOW_DIR, CELLS_DIR and CHECK_DB set; exits 1 on any miss.

source [file dirname [info script]]/../flow/setup.tcl
set database_path $::env(CHECK_DB)
load_design $database_path
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed name detail} {
    puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}
proc microns {value} { return [expr {$value / double($::dbu)}] }

# starting utilization: every instance of the synthesized netlist over the core
set netlist [read [open $flow_dir/1_synth.v]]
set synthesized 0.0
set counted 0
foreach {-> master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $netlist] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "$master of the netlist has no LEF" }
    set synthesized [expr {$synthesized + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    incr counted
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $synthesized / ($core_width * $core_height)}]
verdict [expr {$counted > 0 && abs($utilization - 46.0) <= 0.5}] utilization [format "%.2f%% of %d instances (46 +- 0.5)" $utilization $counted]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.5) <= 0.01}] outline [format "core %.1f x %.1f um, %.3f to 1 west to east (1.5 +- 0.01)" $core_width $core_height $aspect]

# macros: tiers, orientation, clearance and the routed top-edge grid
set die [$block getDieArea]
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(task|conn|list)_store\D*?(\d+)} [$inst getName] -> store index]} { verdict 0 macro "[$inst getName] serves no known store"; continue }
    dict set macros [string toupper [string index $store 0]]$index $inst
}
verdict [expr {[dict size $macros] == 10}] macro_count "[dict size $macros] SRAM macros (10)"
set tiers {L0 R0 north L1 R0 north L2 R0 north T4 R0 middle C0 R0 middle C1 R0 middle T0 MX south T1 MX south T2 MX south T3 MX south}
foreach {label orientation tier} $tiers {
    if {![dict exists $macros $label]} { verdict 0 macro_$label "missing"; continue }
    set inst [dict get $macros $label]
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    set grid [expr {fmod($top - 0.8 + 1e-6, 6.9)}]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set edge_ok [expr {$tier ne "north" || [microns [$core yMax]] - $top < 6.9}]
    set edge_ok [expr {$edge_ok && ($tier ne "south" || [microns [$box yMin]] - [microns [$core yMin]] < 6.9)}]
    verdict [expr {[$inst getOrient] eq $orientation && $grid < 0.01 && $placed && $edge_ok}] macro_$label \
        [format "%s %s at (%.2f, %.2f), top %.2f on the 6.9 um grid +0.8: %s, fixed: %s, %s tier" \
            [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $top \
            [expr {$grid < 0.01 ? "yes" : "no"}] [expr {$placed ? "yes" : "no"}] $tier]
}
foreach east {L2 C1 T3} {
    set gap [expr {[microns [$core xMax]] - [microns [[[dict get $macros $east] getBBox] xMax]]}]
    verdict [expr {$gap >= 0 && $gap < 1.0}] east_edge_$east [format "%.2f um from the core's east edge (under 1)" $gap]
}

# 10 um of routing room on every macro face: to the die edge, to other macros and to any cell
set halo 10.0
set boxes [dict values [dict map {label inst} $macros { $inst getBBox }]]
set tightest 1e9
foreach box $boxes {
    foreach gap [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
        set tightest [expr {min($tightest, [microns $gap])}]
    }
}
verdict [expr {$tightest >= $halo}] die_clearance [format "%.2f um from a macro to the die edge (at least %.0f)" $tightest $halo]
set tightest 1e9
foreach first $boxes {
    foreach second $boxes {
        if {$first eq $second} continue
        set dx [expr {max([$first xMin] - [$second xMax], [$second xMin] - [$first xMax])}]
        set dy [expr {max([$first yMin] - [$second yMax], [$second yMin] - [$first yMax])}]
        set tightest [expr {min($tightest, [microns [expr {max($dx, $dy)}]])}]
    }
}
verdict [expr {$tightest >= 2 * $halo}] macro_spacing [format "%.2f um between macros (at least %.0f)" $tightest [expr {2 * $halo}]]
set intruders 0
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            if {$intruders < 3} { puts "      [$inst getName] lies within $halo um of a macro" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] halo "$intruders cells within $halo um of a macro"

# pin sides and layers
set sides {west {desc_* sts_* rdreq_* rdat_* clk_core rst_core_n} north {rx_* clk_rx rst_rx_n} east {pdu_*} south {test_mode scan_en scan_in* scan_out*}}
set misplaced {}
set layers {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set side [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" : "other"}]
                lappend supply_pins "$name:[[$shape getTechLayer] getName]:$side"
            }
        }
        continue
    }
    set expected ""
    dict for {side patterns} $sides { foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } } }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met2 met3}} { lappend layers "$name:$layer" }
            set side [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" : [$shape yMin] <= [$die yMin] ? "south" : [$shape yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$side ne $expected} { lappend misplaced "$name:$side" }
        }
    }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict [expr {![llength $layers]}] pin_layers "[llength $layers] pins off met2 and met3 [lrange $layers 0 4]"
set feeds [lsort -unique $supply_pins]
verdict [expr {$feeds eq {VGND:met5:east VGND:met5:west VPWR:met5:east VPWR:met5:west}}] supply_feeds \
    "supply pins on met5 at the west and east edges only: [join $feeds {, }]"

# Routing layers: met5 carries only the supplies, and the router's settings stop signals at met4.
set signal_met5 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] { foreach shape [$wire getWires] { if {[[$shape getTechLayer] getName] eq "met5"} { incr signal_met5 } } }
}
set power_met5 0
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] { foreach shape [$wire getWires] { if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} { incr power_met5 } } }
}
verdict [expr {$signal_met5 == 0 && $power_met5 > 0}] met5_power_only "$power_met5 supply shapes and $signal_met5 signal shapes on met5"
set route_script [read [open [file dirname [info script]]/../flow/route_layers.tcl]]
set layer_setting [regexp {set_routing_layers -signal met1-met4 -clock met3-met4} $route_script]
verdict $layer_setting routing_layers "global route limits signals and clocks to met4: [expr {$layer_setting ? "yes" : "no"}]"

# scan chains: eight, from scan_in to scan_out through every scan flop once, chain 7 on clk_rx
set scan_flops {}
foreach inst [$block getInsts] { if {[regexp {__sdf} [[$inst getMaster] getName]]} { lappend scan_flops $inst } }
set rx_flops [dict create]
foreach cell [all_registers -clock clk_rx -edge_triggered] { dict set rx_flops [[sta::sta_to_db_inst $cell] getName] 1 }
set core_flops [dict create]
foreach cell [all_registers -clock clk_core -edge_triggered] { dict set core_flops [[sta::sta_to_db_inst $cell] getName] 1 }
# Loads and ports that a net reaches, through the buffers that repair and port buffering add
proc reach {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set visited [dict create]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ports {}
    while {$net ne "NULL"} {
        lassign [reach $net] loads ports
        set next ""
        foreach iterm $loads { if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] } }
        if {$next eq "" || [dict exists $visited $next]} break
        dict set visited $next 1
        incr length
        set last $next
        lappend domains [expr {[dict exists $rx_flops [$next getName]] ? "clk_rx" : [dict exists $core_flops [$next getName]] ? "clk_core" : "none"}]
        set net [[$next findITerm Q] getNet]
    }
    set reaches [expr {"scan_out\[$index\]" in $ports}]
    set expected [expr {$index == 7 ? "clk_rx" : "clk_core"}]
    set pure [expr {[llength [lsort -unique $domains]] == 1 && [lindex $domains 0] eq $expected}]

    # the last flop is no synchronizer stage: fed from the other domain, or cleared straight from a port
    set stage 0
    if {$last ne ""} {
        set driver [driver_through_buffers [[$last findITerm D] getNet]]
        if {[dict exists [expr {$index == 7 ? $core_flops : $rx_flops}] $driver]} { set stage 1 }
        foreach pin {RESET_B SET_B} {
            set iterm [$last findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set stage 1 }
        }
    }
    lappend lengths $length
    verdict [expr {$reaches && $pure && !$stage && $length > 0}] chain_$index \
        "$length flops on $expected, reaches scan_out\[$index\]: [expr {$reaches ? "yes" : "no"}], one domain: [expr {$pure ? "yes" : "no"}], ends on a synchronizer stage: [expr {$stage ? "yes" : "no"}]"
}
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= [tcl::mathfunc::max 1 [expr {[tcl::mathfunc::max {*}$core_lengths] / 20}]]}] chain_balance "clk_core chains $core_lengths"
verdict [expr {[dict size $visited] == [llength $scan_flops]}] chain_cover "[dict size $visited] of [llength $scan_flops] scan flops on a chain"

if {$failures} {
    puts "check_floorplan: $failures failed on $database_path"
    exit 1
}
puts "check_floorplan: all passed on $database_path"
