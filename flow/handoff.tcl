# Hand-off views of the routed block. Each run loads one corner (HANDOFF_CORNER ss, tt or ff) and
# writes its parasitics and timing model, or writes the corner-free views (HANDOFF_CORNER views).

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set_thread_count $::env(NUM_THREADS)
read_db $::env(HANDOFF_DB)

# netlist, abstract and constraints
if {$corner eq "views"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|tapvpwrvgnd)_[0-9]+$} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/napoli_wde.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/napoli_wde.lef
    exit
}

# one corner's cells, and the SRAMs' typical view
set liberty [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set rules [dict get {ss max tt nom ff min} $corner]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$liberty.lib
foreach master $sram_masters { read_liberty $::env(FLOW_DIR)/views/${master}_TT_1p8V_25C.lib }

# The model must not carry the port driver, which the integrator's own netlist provides, so the
# functional constraints are read from a copy without set_driving_cell.
set handle [open [file dirname [info script]]/../constraints/napoli_wde.sdc]
set constraints [read $handle]
close $handle
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$removed != 1} { error "expected one set_driving_cell in the constraints, found $removed" }
set sdc_copy $handoff_dir/napoli_wde_$corner.model.sdc
set handle [open $sdc_copy w]
puts $handle $constraints
close $handle

# A shift session writes only that mode's constraints, resolved at the slow corner like func's.
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $handoff_dir/napoli_wde_$corner.spef
if {$mode ne "func"} { set spef $handoff_dir/napoli_wde_${corner}_$mode.spef }
write_spef $spef
read_spef $spef
if {$mode ne "func"} { file delete $spef }
read_sdc $sdc_copy
file delete $sdc_copy

if {$corner eq "ss"} { write_sdc -no_timestamp $handoff_dir/napoli_wde_$mode.sdc }
if {$mode eq "func"} {
    write_timing_model -library_name napoli_wde_$corner -cell_name napoli_wde $handoff_dir/napoli_wde_$corner.lib
}
puts "handoff: $corner views of $mode mode written"
