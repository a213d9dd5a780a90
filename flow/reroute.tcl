# Detailed route of a database that is routed already and then edited (antenna.tcl, eco.tcl), and
# room for the edits among the decaps.
#
# The router can stop with DRT-1231, a pin without an access point, on a net that kept its old
# wires (seen at a reset pin whose net no edit had touched; the cause is not known). That net's
# wires go, and the router runs once more on the guides it has, up to five times. A
# global route in between gave new guides to every net that the stopped route had touched, and the
# next route then started again from over 40,000 violations. Returns the router's output.
proc route_again {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set routing ""
        if {![catch { tee -variable routing "detailed_route -output_drc $drc_report -verbose 1" } message]} {
            return $routing
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $routing]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt > 5} { error $message }
        set freed {}
        foreach {- name} $pins {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $name]] }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names no pin of a net: $name" }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend freed [$net getName]
        }
        puts "reroute: pin access failed at [llength $freed] pins, their nets routed again: [lrange $freed 0 9]"
    }
}

# Room for a new or larger cell, or a diode, in rows full of decaps: the decaps within MARGIN um
# beside the instance, in its row and the rows above and below, come out, and no others.
proc index_decaps {} {
    set ::decap_rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
            set b [$inst getBBox]
            dict lappend ::decap_rows [$b yMin] [list [$b xMin] [$b xMax] $inst]
        }
    }
}
proc free_room {inst margin} {
    if {![info exists ::decap_rows]} { index_decaps }
    set box [$inst getBBox]
    set dx [ord::microns_to_dbu $margin]
    set dy [expr {[$box yMax] - [$box yMin]}]
    set x0 [expr {[$box xMin] - $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set removed 0
    foreach y [list [expr {[$box yMin] - $dy}] [$box yMin] [$box yMax]] {
        if {![dict exists $::decap_rows $y]} continue
        set kept {}
        foreach entry [dict get $::decap_rows $y] {
            lassign $entry xmin xmax decap
            if {$xmax <= $x0 || $xmin >= $x1} {
                lappend kept $entry
            } else {
                odb::dbInst_destroy $decap
                incr removed
            }
        }
        dict set ::decap_rows $y $kept
    }
    return $removed
}
