# Kit views, corners and tool settings for every OpenROAD stage

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set_thread_count $::env(NUM_THREADS)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters { read_lef $flow_dir/views/$master.lef }

# The SRAMs have a typical view only; it stands in at both corners, with its own derate in the SDC.
# Reading it a second time, for the fast corner, warns that the library exists.
suppress_message STA 1140
define_corners ss ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner ss $flow_dir/views/${master}_TT_1p8V_25C.lib
    read_liberty -corner ff $flow_dir/views/${master}_TT_1p8V_25C.lib
}

# The flow times the functional mode; the checks also read the SDC in shift mode.
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
set sdc_file [file normalize [file dirname [info script]]/../constraints/napoli_wde.sdc]

# A stage's database, or the netlist, with the cell restrictions and wire parasitics that need it
proc load_design {path} {
    if {[string match *.odb $path]} {
        read_db $path
    } else {
        read_verilog $path
        link_design napoli_wde
    }
    source $::env(CELLS_DIR)/dont_use.tcl
    source $::platform_dir/setRC.tcl
}

# The SRAMs' typical view gives 0.34 to 0.48 ns from the falling clock edge to read data, but the
# read paths are planned with 3 ns of access, so the flow times and repairs them with that.
set sram_access_ns 3.0
proc read_constraints {} {
    read_sdc $::sdc_file
    set arcs 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock [get_pins [list [$inst getName]/clk0]]
        foreach iterm [$inst getITerms] {
            if {![string match dout0* [[$iterm getMTerm] getName]]} continue
            set data [get_pins [list [$inst getName]/[[$iterm getMTerm] getName]]]
            foreach scene {ss ff} {
                set_assigned_delay -cell -max -scene $scene -from $clock -to $data $::sram_access_ns
            }
            incr arcs
        }
    }
    if {$arcs != 320} { error "expected 320 SRAM read data arcs, found $arcs" }
}

# A repair buffer that lands over the middle of a wide macro lies farther from any row than the
# legalizer's default search (500 sites, 100 rows), which then stops the stage; such a cell is
# searched for again over a wider window.
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "legalize: $message, searching again over 2,000 sites and 300 rows"
        detailed_placement -max_displacement {2000 300}
    }
}
