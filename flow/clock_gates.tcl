# Clock gates copied by placement ahead of the clock tree

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A gate whose registers spread across the logic region gets a whole subtree below it, and the
# tree builder then clocks the gate several ns ahead of its registers, which the enable path
# loses. Each gate is therefore copied once for every cluster of its registers that one leaf
# buffer can clock, and the copy and its leaf buffer sit among them. The tree builder later stops
# at the gates and takes them as plain sinks, so the leaf buffer is the only level below each
# one and the enable is timed at about the launch clock. Clusters come from halving the sinks at
# the median of the wider side, until a cluster fits 150 x 150 um and its leaf load (clock pins
# and a spanning tree of met3 wire) lets a clkbuf_16 meet 150 ps at tt.
set cluster_sinks 20
set cluster_size 150.0
set cluster_load 0.09

# leaf buffer by load (pF)
proc leaf_master {load} {
    set size [expr {$load <= 0.025 ? 4 : $load <= 0.05 ? 8 : 16}]
    return [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
}

proc sink_location {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Width, height and centroid of a group of clock pins
proc extent {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [sink_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $iterms]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# Rectilinear spanning tree of the clock pins (Prim), in um
proc wire_length {iterms} {
    set points [lmap iterm $iterms { sink_location $iterm }]
    set count [llength $points]
    set reached [lrepeat $count 0]
    set nearest [lrepeat $count Inf]
    set current 0
    set length 0.0
    for {set step 1} {$step < $count} {incr step} {
        lset reached $current 1
        lassign [lindex $points $current] from_x from_y
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} continue
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$distance < [lindex $nearest $i]} { lset nearest $i $distance }
            if {$best < 0 || [lindex $nearest $i] < [lindex $nearest $best]} { set best $i }
        }
        set length [expr {$length + [lindex $nearest $best]}]
        set current $best
    }
    return $length
}

# Clock pins at 1.7 fF and met3 wire at 0.215 fF/um, in pF
proc leaf_load {iterms} {
    return [expr {[llength $iterms] * 0.0017 + [wire_length $iterms] * 0.000215}]
}

proc bisect {iterms} {
    lassign [extent $iterms] width height
    if {[llength $iterms] <= $::cluster_sinks && $width <= $::cluster_size && $height <= $::cluster_size
            && [leaf_load $iterms] <= $::cluster_load} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [sink_location $iterm] $axis] $iterm }]
    set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1]] [bisect [lrange $sorted $half end]]]
}

proc gated_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc place_at {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# gates as placed
set gates [lmap inst [$block getInsts] { expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/clock_gates.rpt w]
puts $report [format "%-44s %6s %16s %7s %10s %16s" gate sinks "span (um)" copies "max sinks" "max span (um)"]
set before [dict create]
foreach gate $gates {
    set sinks [gated_sinks $gate]
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} { error "[$gate getName] clocks macro [[$iterm getInst] getName]" }
    }
    dict set before [$gate getName] [list [llength $sinks] {*}[lrange [extent $sinks] 0 1]]
}

# clone by cluster, with a leaf buffer each
set added 0
set leaves 0
foreach gate $gates {
    set clusters [bisect [gated_sinks $gate]]
    set gated_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach cluster $clusters {
        lassign [extent $cluster] - - x y
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
            set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$copy findITerm GCLK] connect $net
            incr added
        }
        set buffer [odb::dbInst_create $block [leaf_master [leaf_load $cluster]] clkbuf_gate_$leaves]
        set leaf [odb::dbNet_create $block clknet_gate_$leaves]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $leaf
        }
        place_at $copy $x $y
        place_at $buffer $x $y
        incr leaves
        incr index
    }
    set largest 0
    set widest 0.0
    foreach cluster $clusters {
        lassign [extent $cluster] width height
        set largest [expr {max($largest, [llength $cluster])}]
        set widest [expr {max($widest, $width + $height)}]
    }
    lassign [dict get $before [$gate getName]] sinks width height
    puts $report [format "%-44s %6d %7.0f x %6.0f %7d %10d %16.0f" [$gate getName] $sinks $width $height \
        [llength $clusters] $largest $widest]
}
puts "clock gates: [llength $gates] gates, $added copies and $leaves leaf buffers added"
detailed_placement

# The copies share their gate's enable, so the enable nets now reach across the gate's old span
# and are buffered and repaired before the tree is built.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/4_1_gates.odb

# enable timing with ideal clocks
estimate_parasitics -placement
set worst Inf
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        set worst [expr {min($worst, [get_property [get_pins [$inst getName]/GATE] slack_max])}]
    }
}
puts $report [format "\n%d gates, %d copies, %d leaf buffers; worst enable slack %.3f ns at ss with ideal clocks" \
    [llength $gates] $added $leaves $worst]
close $report
puts [format "clock gates: setup WNS %.3f ns TNS %.3f ns at ss with ideal clocks, worst enable slack %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $worst]
