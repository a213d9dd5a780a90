# SRAM read data capture beside the macros
#
# Read data leaves a macro after the falling edge and must reach its capture register by the next
# rising edge. With the planned 3 ns of access, half a cycle leaves no time for the wire across
# the die to the logic region, so each dout0 pin's capture register, and the few gates in front of
# it, are moved in front of the pin before legalization. The register's output then has a whole
# cycle to reach the logic. Sourced by place.tcl after global placement.

set capture_gap 11.0
set capture_rows 4
set capture_moved 0
set capture_registers 0
set block [ord::get_db_block]
set row_height 2.72

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set facing_south [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![string match dout0* [[$iterm getMTerm] getName]]} continue
        set label [$inst getName]/[[$iterm getMTerm] getName]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

        # cells from the pin to the first register, through at most six gates
        set cone {}
        set registers 0
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth <= 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[[$cell getMaster] isBlock] || $cell in $cone} continue
                    lappend cone $cell
                    if {[regexp {__[a-z]*df[a-z]*_} [[$cell getMaster] getName]]} { incr registers; continue }
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set nets $next
        }
        if {$registers != 1 || [llength $nets]} {
            error "$label: expected one capture register within six gates, found $registers"
        }

        # a short column in front of the pin, past the halo
        set row 0
        foreach cell $cone {
            set offset [expr {round(($capture_gap + $row_height * ($row % $capture_rows)) * [$block getDbUnitsPerMicron])}]
            if {$facing_south} {
                set y [expr {[$macro_box yMin] - $offset - round($row_height * [$block getDbUnitsPerMicron])}]
            } else {
                set y [expr {[$macro_box yMax] + $offset}]
            }
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            $cell setPlacementStatus PLACED
            incr row
            incr capture_moved
        }
        incr capture_registers
    }
}
if {$capture_registers != 320} { error "expected 320 SRAM read data pins, found $capture_registers" }
puts "sram capture: $capture_moved cells of 320 read data capture paths moved in front of their pins"
