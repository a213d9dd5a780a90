# SRAM address and mask pins, and read paths with the planned access time
#
# Checks a database (CHECK_DB) at ss and ff: every addr0 and wmask0 pin is driven by its own buffer or
# inverter beside the macro, within the views' transition limit of 0.04 ns (SRAM_PIN_LIMIT_NS), and every read path from
# a macro meets setup with the planned access (read_constraints in the flow setup). A routed stage is
# judged on its extraction (CHECK_DB with _ss.spef and _ff.spef beside it) and its clock tree, an
# unrouted one on placement estimates and ideal clocks.

source [file dirname [info script]]/../flow/setup.tcl
set db_path $::env(CHECK_DB)
set view_limit 0.04
set limit [expr {[info exists ::env(SRAM_PIN_LIMIT_NS)] ? $::env(SRAM_PIN_LIMIT_NS) : $view_limit}]
set nearest_um 25.0
load_design $db_path
set stem [file rootname $db_path]
if {[file exists ${stem}_ss.spef] && [file exists ${stem}_ff.spef]} {
    set ::clock_tree_built 1
    read_constraints
    foreach scene {ss ff} { read_spef -corner $scene ${stem}_$scene.spef }
    set parasitics "extraction ([file tail $stem]_ss.spef, _ff.spef)"
} else {
    read_constraints
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "check sram: $db_path, $parasitics, pin limit $limit ns, access $sram_access_ns ns"

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} { puts "  FAIL $message" }
}

# pin drivers
set block [ord::get_db_block]
set macros {}
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        lappend pins $iterm
        set net [$iterm getNet]
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers $other }
        }
        set label [$inst getName]/[[$iterm getMTerm] getName]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            fail "$label: its net [$net getName] is not one driver and this pin"
            continue
        }
        set driver [[lindex $drivers 0] getInst]
        if {![regexp {^sky130_fd_sc_hd__(buf|inv|clkinv)_} [[$driver getMaster] getName]]} {
            fail "$label: driven by [$driver getName] ([[$driver getMaster] getName]), not a buffer or inverter"
        }
        set pin_box [$iterm getBBox]
        set cell_box [$driver getBBox]
        set distance [ord::dbu_to_microns [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2) + \
            abs(([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax]) / 2)}]]
        if {$distance > $nearest_um} { fail [format "%s: its buffer %s is %.1f um away (at most %.0f)" $label [$driver getName] $distance $nearest_um] }
    }
}
if {[llength $macros] != 10 || [llength $pins] != 123} {
    fail "expected 10 macros and 123 address and mask pins, found [llength $macros] and [llength $pins]"
}

# pin transitions, each corner
foreach scene {ss ff} {
    set worst 0.0
    set worst_pin ""
    set over_view 0
    foreach iterm $pins {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        tee -quiet -variable text "report_slews -scenes $scene -digits 4 {$pin}"
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            fail "$pin: no slew reported at $scene"
            continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} { set worst $slew; set worst_pin $pin }
        if {$slew > $view_limit} { incr over_view }
        if {$slew > $limit} { fail [format "%s: %.3f ns at %s (limit %.3f)" $pin $slew $scene $limit] }
    }
    puts [format "check sram: %s, address and mask pins: worst %.3f ns at %s, %d of %d above the view's %.2f ns" \
        $scene $worst $worst_pin $over_view [llength $pins] $view_limit]
}

# read paths, each macro and corner
foreach scene {ss ff} {
    foreach inst $macros {
        set paths [find_timing_paths -from [get_cells [list [$inst getName]]] -path_delay max -scenes $scene -group_path_count 1]
        if {![llength $paths]} {
            fail "[$inst getName]: no read path found at $scene"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        puts [format "check sram: %s, read path from %s: setup slack %.3f ns at %s" $scene [$inst getName] $slack $endpoint]
        if {$slack < 0} { fail [format "%s: read path setup slack %.3f ns at %s" [$inst getName] $slack $scene] }
    }
}

if {$failures} {
    puts "check sram: FAIL, $failures items"
    exit 1
}
puts "check sram: PASS"
