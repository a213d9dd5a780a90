#!/usr/bin/env tclsh
# Run-time copies of the kit's SRAM views for the flow: the Liberty as the kit gives it (the address
# and mask pins keep their 0.04 ns transition limit, which the two inverters beside each pin meet),
# and LEF with a gate area on every input pin so that antenna repair sees them.

set out_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set handle [open $kit/lib/${macro}_TT_1p8V_25C.lib]
    set text [read $handle]
    close $handle
    set limits [llength [regexp -all -inline -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $text]]
    if {$limits == 0} { error "$macro: no 0.04 ns transition limit found in its Liberty" }
    set handle [open $out_dir/${macro}_TT_1p8V_25C.lib w]
    puts -nonewline $handle $text
    close $handle

    set handle [open $kit/lef/$macro.lef]
    set text [read $handle]
    close $handle
    set pins [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {$pins < 20} { error "$macro: only $pins input pins found in its LEF" }
    set handle [open $out_dir/$macro.lef w]
    puts -nonewline $handle $text
    close $handle
    puts "$macro: $limits transition limits of 0.04 ns kept, $pins input pins given a gate area"
}
