# SRAM address and write-mask pin buffers
#
# The macros' views are characterized for at most 0.04 ns of transition on these pins, and a driver
# across the die gives far more. Each pin therefore gets its own buffer, placed just outside the
# macro's halo in line with the pin, and nothing may be inserted on the short net between them. A
# far driver left that buffer's input at up to 0.84 ns and the pin at up to 0.085 ns at ss, so a
# second buffer beside the first drives it over a short net of its own (0.069 ns at ss). The
# second buffer's input net stays free, for repair to buffer.
# Sourced by place.tcl before its electrical repair; fix_sram_pin_buffers runs after legalization.

set sram_pin_buffer sky130_fd_sc_hd__buf_8
set sram_pin_driver sky130_fd_sc_hd__buf_4
set sram_pin_halo 10.0
set sram_pin_buffers {}

proc microns {value} { return [ord::dbu_to_microns $value] }

set block [ord::get_db_block]
set buffer_width [microns [[[ord::get_db] findMaster $sram_pin_buffer] getWidth]]
set row_height 2.72
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|wmask0)\[(\d+)\]$} $pin -> bus bit]} continue

        # the edge that the pin lies on decides where its buffer goes
        set pin_box [$iterm getBBox]
        set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set to_west [expr {$x - [microns [$macro_box xMin]]}]
        set to_south [expr {$y - [microns [$macro_box yMin]]}]
        set to_north [expr {[microns [$macro_box yMax]] - $y}]
        set nearest [expr {min($to_west, $to_south, $to_north)}]
        if {$nearest > 2.0} { error "[$inst getName]/$pin lies on no west, south or north edge" }
        if {$to_west == $nearest} {
            set location [list [expr {$x - $sram_pin_halo - $buffer_width - 0.5}] [expr {$y - $row_height / 2}]]
            set driver_location [list [expr {[lindex $location 0] - $buffer_width - 0.5}] [lindex $location 1]]
        } elseif {$to_south == $nearest} {
            set location [list [expr {$x - $buffer_width / 2}] [expr {$y - $sram_pin_halo - $row_height - 0.5}]]
            set driver_location [list [lindex $location 0] [expr {[lindex $location 1] - $row_height}]]
        } else {
            set location [list [expr {$x - $buffer_width / 2}] [expr {$y + $sram_pin_halo + 0.5}]]
            set driver_location [list [lindex $location 0] [expr {[lindex $location 1] + $row_height}]]
        }

        set name [string map {. _} [$inst getName]]_${bus}_$bit
        set buffer [get_full_name [insert_buffer -buffer_cell $sram_pin_buffer -location $location \
            -load_pins [get_pins [list [$inst getName]/$pin]] -buffer_name ${name}_buffer -net_name ${name}_pin]]
        set driven [[[$block findInst $buffer] findITerm X] getNet]
        if {[$iterm getNet] ne $driven} { error "[$inst getName]/$pin: not on its new buffer's net" }
        set_dont_touch [get_nets [list [$driven getName]]]
        lappend sram_pin_buffers $buffer

        set driver [get_full_name [insert_buffer -buffer_cell $sram_pin_driver -location $driver_location \
            -load_pins [get_pins [list $buffer/A]] -buffer_name ${name}_driver -net_name ${name}_drive]]
        set drive_net [[[$block findInst $driver] findITerm X] getNet]
        set_dont_touch [get_nets [list [$drive_net getName]]]
        lappend sram_pin_buffers $driver
    }
}
if {[llength $sram_pin_buffers] != 2 * (10 * 4 + 7 * 8 + 3 * 9)} {
    error "expected 123 SRAM pins with two buffers each, inserted [llength $sram_pin_buffers]"
}
puts "sram pins: 123 address and mask pins buffered with $sram_pin_buffer, each driven by a $sram_pin_driver"

proc fix_sram_pin_buffers {} {
    set block [ord::get_db_block]
    set farthest 0.0
    foreach name $::sram_pin_buffers {
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set driven [[$inst findITerm X] getNet]
        foreach iterm [$driven getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set pin_box [$iterm getBBox]
            set cell_box [$inst getBBox]
            set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2) + \
                abs(([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax]) / 2)}]
            set farthest [expr {max($farthest, [ord::dbu_to_microns $distance])}]
        }
    }
    puts [format "sram pins: buffers fixed, the farthest %.1f um from its load" $farthest]
}
