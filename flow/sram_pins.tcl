# SRAM address and write-mask pin drivers
#
# The macros' views limit these pins to 0.04 ns of transition and their setup and hold tables stop
# there. The views measure transition from 10% to 90%, the cells' views from 20% to 80%, so the
# timer takes a cell's output transition 4/3 times into a macro pin: the pin's driver must give
# 0.030 ns at most into the pin (6.9 fF) and its wire. At ss a buf_16 gives 0.045 ns and an inv_16
# 0.033 ns on its rising edge into 9 fF; a clkinv_16 gives 0.027 ns (0.036 ns at the pin) when its
# input is sharp. Each pin therefore gets a clkinv_16 of its own, placed just outside the macro's
# halo in line with the pin, fed by an inv_16, which keeps the pin's polarity, fed in turn by a
# buf_8, whose output transition hardly depends on its input. Placement estimates give at most
# 0.037 ns at ss and 0.020 ns at ff at the pins. Nothing may be inserted on the short nets between
# the three cells, and the two inverters are not resized; the buf_8's input net stays free, for
# repair to buffer.
# global_place.tcl inserts the three cells (insert_sram_pin_drivers) at their places, fixed, before
# global placement, so that the placer's own timing repair sees no net with the macros' limit (with
# the logic driving the pins directly, its rebuffering found no solution and stopped, RSZ-2008).
# place.tcl frees them for its legalization and fixes them again after it (fix_sram_pin_buffers).

set sram_pin_buffer sky130_fd_sc_hd__clkinv_16
set sram_pin_stage sky130_fd_sc_hd__inv_16
set sram_pin_driver sky130_fd_sc_hd__buf_8
set sram_pin_halo 10.0
set sram_pin_buffers {}

proc microns {value} { return [ord::dbu_to_microns $value] }

proc insert_sram_pin_drivers {} {
    global sram_pin_buffer sram_pin_stage sram_pin_driver sram_pin_halo sram_pin_buffers
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $sram_pin_buffer]
    set stage_master [[ord::get_db] findMaster $sram_pin_stage]
    set driver_master [[ord::get_db] findMaster $sram_pin_driver]
    set buffer_width [microns [$buffer_master getWidth]]
    set stage_width [microns [$stage_master getWidth]]
    set driver_width [microns [$driver_master getWidth]]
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
            # the pin's inverter, then the other inverter and the buffer, each a cell or a row farther
            if {$to_west == $nearest} {
                set location [list [expr {$x - $sram_pin_halo - $buffer_width - 0.5}] [expr {$y - $row_height / 2}]]
                set stage_location [list [expr {[lindex $location 0] - $stage_width - 0.5}] [lindex $location 1]]
                set driver_location [list [expr {[lindex $stage_location 0] - $driver_width - 0.5}] [lindex $location 1]]
            } elseif {$to_south == $nearest} {
                set location [list [expr {$x - $buffer_width / 2}] [expr {$y - $sram_pin_halo - $row_height - 0.5}]]
                set stage_location [list [lindex $location 0] [expr {[lindex $location 1] - $row_height}]]
                set driver_location [list [lindex $location 0] [expr {[lindex $location 1] - 2 * $row_height}]]
            } else {
                set location [list [expr {$x - $buffer_width / 2}] [expr {$y + $sram_pin_halo + 0.5}]]
                set stage_location [list [lindex $location 0] [expr {[lindex $location 1] + $row_height}]]
                set driver_location [list [lindex $location 0] [expr {[lindex $location 1] + 2 * $row_height}]]
            }

            set name [string map {. _} [$inst getName]]_${bus}_$bit
            # original net -> buf_8 -> feed net -> inv_16 -> drive net -> clkinv_16 -> pin net -> SRAM pin
            set source [$iterm getNet]
            if {$source eq "NULL"} { error "[$inst getName]/$pin has no net" }
            set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
            set stage [odb::dbInst_create $block $stage_master ${name}_stage]
            set driver [odb::dbInst_create $block $driver_master ${name}_driver]
            set driven [odb::dbNet_create $block ${name}_pin]
            set drive_net [odb::dbNet_create $block ${name}_drive]
            set feed_net [odb::dbNet_create $block ${name}_feed]
            $iterm disconnect
            $iterm connect $driven
            [$buffer findITerm Y] connect $driven
            [$buffer findITerm A] connect $drive_net
            [$stage findITerm Y] connect $drive_net
            [$stage findITerm A] connect $feed_net
            [$driver findITerm X] connect $feed_net
            [$driver findITerm A] connect $source
            foreach {cell point} [list $buffer $location $stage $stage_location $driver $driver_location] {
                $cell setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
                $cell setPlacementStatus FIRM
            }
            set_dont_touch [get_nets [list [$driven getName] [$drive_net getName] [$feed_net getName]]]
            # The two inverters keep their size. The buf_8 stays free: repair may buffer the net into
            # it, which a fixed load pin forbids (RSZ-3006).
            set_dont_touch [get_cells [list [$buffer getName] [$stage getName]]]
            lappend sram_pin_buffers [$buffer getName] [$stage getName] [$driver getName]
        }
    }
    if {[llength $sram_pin_buffers] != 3 * (10 * 4 + 7 * 8 + 3 * 9)} {
        error "expected 123 SRAM pins with three cells each, inserted [llength $sram_pin_buffers]"
    }
    puts "sram pins: 123 address and mask pins each driven by an $sram_pin_buffer, fed by an $sram_pin_stage and an $sram_pin_driver"
}

# the three cells of every pin, by name
proc sram_pin_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_u_macro_(addr0|wmask0)_\d+_(buffer|stage|driver)$} [$inst getName]]} { lappend names [$inst getName] }
    }
    if {[llength $names] != 3 * 123} { error "expected 369 SRAM pin cells, found [llength $names]" }
    return $names
}

# free for legalization
proc free_sram_pin_buffers {} {
    set block [ord::get_db_block]
    foreach name [sram_pin_cells] { [$block findInst $name] setPlacementStatus PLACED }
}

proc fix_sram_pin_buffers {} {
    set block [ord::get_db_block]
    set farthest 0.0
    foreach name [sram_pin_cells] {
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set driven [[$inst getFirstOutput] getNet]
        foreach iterm [$driven getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set pin_box [$iterm getBBox]
            set cell_box [$inst getBBox]
            set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2) + \
                abs(([$pin_box yMin] + [$pin_box yMax] - [$cell_box yMin] - [$cell_box yMax]) / 2)}]
            set farthest [expr {max($farthest, [ord::dbu_to_microns $distance])}]
        }
    }
    puts [format "sram pins: drivers fixed, the farthest %.1f um from its load" $farthest]
}
